# registers whose next state the change alters, one expression a line
u_reset_pipe\.rst_pipe_common\$.*
u_reset_pipe\.core_busy\$.*
u_ahb_crossing\.request\$.*
u_ahb_crossing\.state\[\d+\]\$.*
u_ahb_crossing\.core_request\$.*
u_ahb_crossing\.core_write\$.*
u_ahb_crossing\.core_address\[\d+\]\$.*
u_ahb_crossing\.core_data\[\d+\]\$.*
u_ahb_slave\.state\[\d+\]\$.*
u_ahb_slave\.ahb_rdata\[1\]\$.*
