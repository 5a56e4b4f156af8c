# registers whose next state the change alters, one expression a line: every register of both
# netlists, the synthesized netlists of release 1.5's and release 1.6's sources, whose data, reset or
# set function differs between them; the starts, which the slave's and the crossing's hold now delays
u_symbol_sequencer\.(age|gap|pending|seq_gap|start_symbol|symbol_count)\[\d+\]\$.*
u_symbol_sequencer\.(seq_start|window)\$.*
