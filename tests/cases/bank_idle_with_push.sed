# Report the bank idle while its queue holds entries
s/^    assign idle = queue_empty && engine_idle && !push_valid;$/    assign idle = engine_idle \&\& !push_valid;/
