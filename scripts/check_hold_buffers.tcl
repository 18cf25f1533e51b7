# ----------------------------------------------------------------------------
# check_hold_buffers.tcl  Hold-buffer area by path class, against cell area
# ----------------------------------------------------------------------------

# The flow names every buffer that hold repair inserts hold_*. Standard-cell
# area leaves out macros, taps and filler.

source flow/platform.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/routed.odb"}]
set class_file [file join [file dirname [info script]] path_classes.txt]
set limit_pct 10.0

read_lef $tech_lef
foreach lef [concat [cell_lefs] [macro_lefs]] { read_lef $lef }
read_db $check_db
set block [ord::get_db_block]

# ============================================================================
# Area
# ============================================================================

set cell_area 0.0
set hold_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold_* [$inst getName]]} {
        if {![regexp {^BUF} [$master getName]]} { error "hold_ instance [$inst getName] is a [$master getName]" }
        set hold_area [expr {$hold_area + $area}]
        lappend hold_buffers $inst
    }
}
if {$cell_area == 0} { error "no standard cells in $check_db" }
set hold_count [llength $hold_buffers]

# ============================================================================
# Path classes
# ============================================================================

set rules {}
set class_names {}
set class_channel [open $class_file]
set line_number 0
while {[gets $class_channel line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    if {[llength $words] ni {3 5}} { error "$class_file:$line_number: a class and one or two conditions expected" }
    set conditions [lrange $words 1 end]
    foreach {side pattern} $conditions {
        if {$side ni {start end either}} { error "$class_file:$line_number: unknown side $side" }
        if {[catch {regexp -- $pattern ""} message]} { error "$class_file:$line_number: $message" }
    }
    lappend rules [list [lindex $words 0] $conditions]
    if {[lindex $words 0] ni $class_names} { lappend class_names [lindex $words 0] }
}
close $class_channel
if {![llength $rules]} { error "no class rules in $class_file" }
lappend class_names other

proc path_class {start end} {
    foreach rule $::rules {
        lassign $rule name conditions
        set matched 1
        foreach {side pattern} $conditions {
            switch $side {
                start  { set hit [regexp -- $pattern $start] }
                end    { set hit [regexp -- $pattern $end] }
                either { set hit [expr {[regexp -- $pattern $start] || [regexp -- $pattern $end]}] }
            }
            if {!$hit} { set matched 0; break }
        }
        if {$matched} { return $name }
    }
    return other
}

# ============================================================================
# Sinks and chain heads
# ============================================================================

proc pin_name {iterm} {
    string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc passes {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }
proc ends_path {master} { expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} }

# Register and macro inputs and output ports that the buffer's output
# reaches through buffers, inverters and combinational cells
proc sinks {buffer} {
    set found {}
    set seen [dict create $buffer 1]
    set queue [list $buffer]
    for {set at 0} {$at < [llength $queue]} {incr at} {
        foreach iterm [[lindex $queue $at] getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[ends_path [$inst getMaster]]} {
                    lappend found [pin_name $load]
                } elseif {![dict exists $seen $inst]} {
                    dict set seen $inst 1
                    lappend queue $inst
                }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} { lappend found [$port getName] }
            }
        }
    }
    return [lsort -unique $found]
}

# First driver ahead of the buffer that is neither a buffer nor an inverter
proc chain_head {buffer} {
    set inst $buffer
    for {set step 0} {$step < 10000} {incr step} {
        set input ""
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
        if {$input eq "" || [set net [$input getNet]] eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![passes [$inst getMaster]]} { return [pin_name $driver] }
    }
    error "buffer loop ahead of [$buffer getName]"
}

# ============================================================================
# Hold buffers by class
# ============================================================================

# A buffer is classed by each pair of its chain head and one of its sinks.
# One that serves several classes counts once, under the class of most
# sinks, ties to the earlier rule.
foreach name $class_names {
    set class_count($name) 0
    set class_area($name) 0.0
}
set split_count 0
set unplaced {}
foreach inst $hold_buffers {
    set head [chain_head $inst]
    set reached [sinks $inst]
    set votes [dict create]
    foreach sink $reached { dict incr votes [path_class $head $sink] }
    set class other
    set best 0
    foreach name $class_names {
        if {[dict exists $votes $name] && [dict get $votes $name] > $best} {
            set class $name
            set best [dict get $votes $name]
        }
    }
    if {[dict size $votes] > 1} { incr split_count }
    if {$class eq "other"} {
        lappend unplaced [format "%s  head %s  sinks %d: %s" [string map {\\ {}} [$inst getName]] \
                              [expr {$head eq "" ? "none" : $head}] [llength $reached] [join [lrange $reached 0 2] {, }]]
    }
    set master [$inst getMaster]
    incr class_count($class)
    set class_area($class) [expr {$class_area($class) + [$master getWidth] * [$master getHeight] / 1e6}]
}

puts [format "%-26s %8s %10s %8s" class buffers "area um2" "share %"]
foreach name $class_names {
    puts [format "%-26s %8d %10.1f %8.2f" [string map {_ { }} $name] $class_count($name) $class_area($name) \
              [expr {100.0 * $class_area($name) / $cell_area}]]
}
puts [format "%-26s %8d %10.1f %8.2f" total $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts "$split_count buffers reach sinks of more than one class"
foreach line $unplaced { puts "other  $line" }

# ============================================================================
# Budget
# ============================================================================

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, area %.1f um2 of %.1f um2 standard-cell area (%.2f%%, limit %.0f%%)" \
          $hold_count $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
    puts "HOLD BUFFER CHECK FAILED"
    exit 1
}
puts "hold buffer check passed"
