# Mutant 108: with the core ready, a request in flight always leaves settled at 1
/Run the ring half of the handshake/,/Keep the last read for fetch/{
/^            endcase$/a\
            if (bridge_state != BRIDGE_IDLE && bridge_state != BRIDGE_LOAD && core_ready) begin\
                settled <= 1'b1;\
            end
}
