# Move the rising setup constraint of ing_valid to 2 ns, as a hand edit of
# the model would
/pin("ing_valid")/,/setup_rising/{
  /setup_rising/{
    n
    n
    s/values("[^"]*")/values("2.00000")/
  }
}
