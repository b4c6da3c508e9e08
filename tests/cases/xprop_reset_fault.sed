# Egress verdict without reset
# Delete the reset value of hdr_out_verdict in a copy of rtl/nat_egress.sv.
/hdr_out_verdict *<= *2'd0;/d
