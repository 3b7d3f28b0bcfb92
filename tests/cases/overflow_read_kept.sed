# Overflow flag of bicm_cfg.sv that a read of DROPPED leaves set (no restart at the fetch)
s/if (reset || dropped_fetch) begin/if (reset) begin/
