# Skip the reset of the slot table enables while a flush is up
/Drive the slot tables/,/^    end$/s/^        if (!rst_n) begin$/        if (!rst_n \&\& !flush) begin/
