# Acknowledge of bicm_cfg.sv cleared by the core reset again
s/^    if (ring_rst_sync) begin$/    if (ring_rst_sync || reset) begin/
