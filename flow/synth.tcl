# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set top    $::env(SYNTH_TOP)
set build  $::env(BUILD)
set libs   $::env(SYNTH_LIBS)

# Cell and macro views
foreach lib $libs {
    read_liberty -lib -overwrite $lib
}
foreach lib $::env(KIT_MACRO_LIBS) {
    read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# A hardened block has one configuration, and the netlist readers take no
# parameters on its instances.
foreach module $::env(SYNTH_BLACKBOXES) {
    set text [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $text] {
        setparam -unset $name t:$module
    }
}

# Generic synthesis
# With SYNTH_KEEP_STATE set, arrays become flops one word at a time before
# the memory passes can widen their words, and no state machine is recoded.
# Every register then keeps the name and encoding that it has in the RTL,
# which the equivalence check with the RTL pairs registers by.
set fsm_args {}
if {[info exists ::env(SYNTH_KEEP_STATE)] && $::env(SYNTH_KEEP_STATE)} {
    yosys proc
    flatten
    opt_clean
    memory_collect
    memory_map
    set fsm_args -nofsm
}
synth -top $top -flatten -noabc {*}$fsm_args -run :fine
synth -top $top -flatten -noabc -run fine:check
chformal -remove
opt -purge

# Clock gates
# The test enable is tied low here and joined to scan_en by the scan stage.
clockgate -pos $::env(KIT_ICG) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_GATE_MIN_FLOPS)

# Register names
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
opt_clean

# A register that drives an output port can take the port's own name, and
# OpenSTA then reads that port's node in a SPEF as the register's. Such
# registers get _reg before their index.
set ports {}
foreach line [split [tee -q -s result.string select -list o:*] "\n"] {
    if {[regexp {^[^/]+/(\S+)$} [string trim $line] -> name]} {
        dict set ports $name 1
    }
}
set renamed 0
yosys cd $top
foreach line [split [tee -q -s result.string select -list {t:$_*DFF*}] "\n"] {
    if {![regexp {^[^/]+/(\S+?)(\[\d+\])?$} [string trim $line] -> base index]} {
        continue
    }
    if {[dict exists $ports $base]} {
        yosys rename "$base$index" "${base}_reg$index"
        incr renamed
    }
}
yosys cd ..
puts "registers renamed from their ports: $renamed"

# Flops
set dont_use {}
foreach pattern $::env(KIT_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(KIT_SEQ_LIB) {*}$dont_use
opt

# Logic
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(KIT_PORT_BUFFER)"
puts $file "set_load 3.9"
close $file

set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $::env(SYNTH_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(KIT_TIE_HI) -locell {*}$::env(KIT_TIE_LO)
opt_clean -purge

# Reports
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
