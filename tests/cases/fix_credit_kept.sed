# Credit input of bicm_link.sv sampled through a reset cycle again (its clear taken out)
s/^      credit_in <= 1'b0;$/      credit_in <= cl_credit \& cl_up;/
