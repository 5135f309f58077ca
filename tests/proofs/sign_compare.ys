read_verilog -sv tests/proofs/sign_compare.v
proc
opt_clean

# MUTANTS 12 AND 22
sat -prove original bit14_high -verify
sat -prove original bit8_low -verify
