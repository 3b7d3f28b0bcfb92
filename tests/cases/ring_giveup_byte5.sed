# Waiting read of bicm_ring.sv given up at its byte 5, one ring cycle after byte 4
s/if (request_wait && !request_write && at_byte4) begin/if (request_wait \&\& !request_write \&\& rx_packet_byte \&\& rx_index == 4'd5) begin/
