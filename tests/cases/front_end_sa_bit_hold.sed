# rtl/arw_front_end.sv
# bit 5 of the sa field keeps the value of the group's previous descriptor
s/^        out_sa <= in_desc\[32 +: SA_BITS\];$/        out_sa <= {in_desc[38 +: 4], out_sa[5], in_desc[32 +: 5]};/
