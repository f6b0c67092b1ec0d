# Candidate reference to gate cells
read_liberty -lib @LIBS@
read_verilog -sv -icells @IN@
hierarchy -top @TOP@
techmap
setundef -zero
opt_clean
write_verilog -noattr -noexpr @OUT@
