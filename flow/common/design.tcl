set top midleton_cal

# Ports without a data delay: clocks, resets and the scan enable
set untimed_ports {clk ring_clk rst_n ring_rst_n scan_en}

# SCAN
set sync_pattern *_sync.*
set max_chain_length 400
set scan_chains [dict create ring_clk {0} clk {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}]
