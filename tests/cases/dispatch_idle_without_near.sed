# Report the dispatcher idle while a fragment is still in its first register
s/^    assign idle = near_valid == '0 && push_valid == '0;$/    assign idle = push_valid == '0;/
