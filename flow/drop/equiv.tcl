# Miter of a patched netlist and the synthesis of the changed RTL, for equiv.py
yosys -import

read_liberty -ignore_miss_func $::env(STD_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# Registers as black boxes, one type for all sizes of a register
set groups [split $::env(SEQUENTIAL) ","]
foreach group $groups {
  foreach master $group {
    blackbox $master
  }
}

read_verilog -noblackbox $::env(GOLD)
yosys rename $::env(TOP) gold
read_verilog -noblackbox $::env(GATE)
yosys rename $::env(TOP) gate
foreach group $groups {
  set first [lindex $group 0]
  foreach master [lrange $group 1 end] {
    chtype -map $master $first gold gate
  }
}

# Registers that the two syntheses merged differently, paired by equiv.py
yosys cd gate
source $::env(PAIRS)
yosys cd ..

flatten gold gate
opt_clean -purge gold gate
tee -o $::env(WORK)/cells.txt stat gold gate

# Only ports, registers and macros match by name: nets of the same name in two syntheses are unrelated.
yosys rename -hide gold/w:* gold/x:* %d
yosys rename -hide gate/w:* gate/x:* %d

equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
tee -o $::env(WORK)/struct.txt equiv_status

# The rest goes to ABC as one miter. Its SAT sweeping finds the inner equivalences of two
# syntheses of one multiplier, which a direct SAT call on each point does not.
equiv_miter -trigger miter equiv
hierarchy -top miter
flatten miter
techmap miter
aigmap miter

# Registers and macros are cut, so their outputs become inputs of the miter.
delete miter/c:* miter/t:\$_AND_ miter/t:\$_NOT_ %u %d
setundef -undriven -expose miter
delete -output miter/o:* miter/w:trigger %d
opt_clean -purge miter
tee -o $::env(WORK)/miter.txt stat miter
write_aiger -zinit $::env(WORK)/miter.aig
