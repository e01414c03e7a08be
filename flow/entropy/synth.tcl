# Stock synthesis, then the coding lanes that it kept as modules are flattened
# under the names that a flat synthesis gives them.
source $::env(SCRIPTS_DIR)/synth.tcl

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
opt_clean -purge
check -assert -mapped
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
