# Waiting read of bicm_ring.sv given up at its byte 3, one ring cycle before byte 4
s/if (request_wait && !request_write && at_byte4) begin/if (!request_write \&\& at_byte3) begin/
