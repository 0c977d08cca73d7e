# Answer requests as if the core were ready during its reset
s/^        end else if (!core_ready) begin$/        end else if (1'b0) begin/
