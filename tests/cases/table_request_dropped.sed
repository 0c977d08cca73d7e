# Drop a slot table request one edge after it is taken, before its done
s/^        end else if (slot_done) begin$/        end else if (slot_request) begin/
