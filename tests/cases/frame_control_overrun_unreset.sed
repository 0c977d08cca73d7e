# Hold the overrun pulse through a core reset
/^            overrun <= 1'b0;$/d
