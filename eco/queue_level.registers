# registers whose next state the change alters, one expression a line
u_config_engine\.read_data\[([0-6]|1[6-9]|2[0-2])\]\$.*
u_ahb_slave\.state\[\d+\]\$.*
u_ahb_crossing\.request\$.*
u_ahb_crossing\.core_write\$.*
u_ahb_crossing\.core_address\[\d+\]\$.*
u_ahb_crossing\.core_data\[\d+\]\$.*
