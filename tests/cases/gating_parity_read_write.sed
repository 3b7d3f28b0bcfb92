# Read gate of bicm_rf64x64.sv enabled by the write enable
s/\.enable    (read_enable),/.enable    (write_enable),/
