# registers whose next state the change alters, one expression a line: every register of both
# netlists, the synthesized netlists of release 1.4's and release 1.5's sources, whose data, reset or
# set function differs between them; reads, through the request and the payload that a read loads,
# and the table access's hold on the next start
u_ahb_slave\.state\[0\]\$.*
u_ahb_crossing\.core_write\$.*
u_ahb_crossing\.core_address\[\d+\]\$.*
u_ahb_crossing\.core_data\[\d+\]\$.*
u_ahb_crossing\.posting\$.*
u_config_engine\.state\[\d+\]\$.*
u_config_engine\.cfg_req\[\d+\]\$.*
u_config_engine\.cal_access\$.*
u_symbol_sequencer\.(age|gap|pending|seq_gap|start_symbol|symbol_count)\[\d+\]\$.*
u_symbol_sequencer\.(seq_start|window)\$.*
