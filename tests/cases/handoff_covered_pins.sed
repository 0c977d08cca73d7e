# Cover the Metal3 pins with one obstruction over the whole block, as the
# abstract writer leaves them
/^    LAYER Metal3 ;$/,/^    LAYER Metal4 ;$/{
  /RECT/d
  /LAYER Metal3/a\      RECT 0.000 0.000 2255.040 1504.440 ;
}
