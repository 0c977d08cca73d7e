# Leave the bank's clear code input unconnected in the bank bench
/^        \.egress_clear_data    (egress_clear_data),$/d
