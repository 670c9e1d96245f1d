# ============================================================================
# checks.tcl : constraint, supply and macro checks of a placed level
# ============================================================================

read_db $::env(IN)
source flow/open.tcl
read_sdc $::env(MODE_SDC)
set block [ord::get_db_block]

# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, though the gate is open in shift. Hold only the flops' scan enables
# here, so that the registers behind the gates are timed as they run.
if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
    if {[llength $scan_flops] > 0} {
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
    }
}
set failures 0

# Unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay from an
# unclocked input bounds, such as a synchronizer's first stage; those are
# timed, so a listed endpoint counts only if no path to it is timed.
set report $::env(BUILD)/reports/unconstrained_$::env(MODE).txt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set listed [lsearch -all -inline [split [read $file] "\n"] "  *"]
close $file
set unconstrained 0
foreach name $listed {
    set name [string trim $name]

    # Scan outputs have no driver until the chains are stitched
    if {!$::env(SCAN_STITCHED) && [string match "scan_out*" $name]} {
        puts "not judged before stitching: $name"
        continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    set timed [find_timing_paths -to $endpoint -path_delay max]
    if {[llength $timed] == 0 || [get_property [lindex $timed 0] slack] eq "INF"} {
        puts "unconstrained endpoint $name"
        incr unconstrained
    }
}
puts "unconstrained endpoints      $unconstrained"
if {$unconstrained > 0} {
    incr failures
}

# Supply pins of every instance
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
            incr open_supplies
        }
    }
}
puts "unconnected supply pins      $open_supplies"
if {$open_supplies > 0} {
    incr failures
}

# Supply grids
# Cells are not yet in rows, so only the grid's own continuity is checked.
foreach net $::env(PDN_RAILS) {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "power grid of $net: $message"
        incr failures
    }
}

# Macros: fixed, inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "macro $name is not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro $name lies outside the core"
        incr failures
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            puts "macro $name overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}
puts "macros checked               [llength $macros]"

if {$failures > 0} {
    puts "checks failed: $failures"
    exit 1
}
puts "checks passed"
