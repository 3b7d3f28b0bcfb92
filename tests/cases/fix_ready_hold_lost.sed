# bb_tready of bicm_intake.sv raised in the first cycle after the reset again
s/bb_tready <= ready_next \& ~ready_hold;/bb_tready <= ready_next;/
