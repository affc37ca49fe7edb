# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one level
# ----------------------------------------------------------------------

yosys -import

set top    $::env(TOP)
set out    $::env(LEVEL_DIR)
set period $::env(ABC_DELAY_PS)

# ======================================================================
# Views and elaboration
# ======================================================================

foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# A hardened partition is a black box in the level above it
set blackboxes {}
foreach block $::env(HARD_BLOCKS) {
  lappend blackboxes --blackboxed-module $block
}
read_slang --ignore-assertions {*}$::env(RTL_FILES) --top $top {*}$blackboxes
hierarchy -check -top $top

# The front end gives a black box the localparams of its module as
# parameters, which no netlist reader downstream accepts, so they go.
foreach block $::env(HARD_BLOCKS) {
  tee -q -o $out/$block.il dump t:$block
  set text [read [open $out/$block.il]]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$block
  }
}

# Assertions are for simulation and formal checks only
chformal -remove

# The tile's copies of the north channel registers (rtl/pea_tile.sv) hold
# the same data, so the register merge would leave one copy for all
# columns, placed in the west region, and the row broadcast then missed
# setup into columns 2 and 3 (runs/tile_route.rst, section 8.3). The
# drain's channel registers are kept too, or they merge into the copy of
# columns 0 and 1 and feed the drain from the west region. The partitions
# have no such registers.
set kept {*/$driver$*.u_north_*.out_data */$driver$u_drain_*.out_data %u */t:$dff %i}
setattr -set keep 1 {*}$kept
select -count {*}$kept

# ======================================================================
# Generic synthesis
# ======================================================================

synth -top $top -flatten -booth -noabc
opt_clean -purge

# ======================================================================
# Technology mapping
# ======================================================================

set seq_lib [lsearch -inline -glob $::env(SYNTH_LIBS) *SEQ*]
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge

set libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend libs -liberty $lib
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -D $period -script $::env(FLOW_DIR)/abc.script -constr $constraints {*}$libs {*}$dont_use
opt_clean -purge

# ======================================================================
# Clean-up
# ======================================================================

setundef -zero
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# ======================================================================
# Results
# ======================================================================

tee -o $out/synth_stat.txt stat {*}$libs
tee -q -o $out/synth_stat.json stat -json {*}$libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
