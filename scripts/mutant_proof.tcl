# Proof that a changed copy of a module keeps every output and register
lassign $argv module gold_file gate_file

yosys read_slang rtl/bayamo_pkg.sv $gold_file --top $module
yosys rename $module gold
yosys read_slang rtl/bayamo_pkg.sv $gate_file --top $module
yosys rename $module gate

# Match ports and register outputs only. A mutant that changes no output can
# still change an internal net, which would then stay unproven.
yosys rename -hide w:* x:* %d t:*dff* %co:+\[Q\] w:* %i %d

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv

# Each output and register has its equiv cell
yosys select -assert-none o:* t:\$equiv %co:+\[Y\] %d
yosys select -assert-none t:*dff* %co:+\[Q\] w:* %i t:\$equiv %ci:+\[A,B\] %d

yosys equiv_simple
yosys equiv_induct
yosys equiv_status -assert
