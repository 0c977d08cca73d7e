# Reset the idle code to zero
s/^            idle_code <= 8'hFF;$/            idle_code <= 8'h00;/
