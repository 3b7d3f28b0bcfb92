# Reset of bb_tready lost in bicm_intake.sv
/bb_tready <= 1'b0;/d
