# Waiting read of bicm_ring.sv kept through a core reset (request_wait inverted in its clear)
s/if (request_wait && !request_write && core_rst_sync) begin/if (!request_wait \&\& !request_write \&\& core_rst_sync) begin/
