source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/2_3_pdn.odb
source flow/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height_dbu [expr {round($row_height * $dbu)}]

# GROUP LAYOUT
# The cells of a group are dealt into three rows, widest first, each to the row that is shortest so far.
set group_masters {}
foreach {name count} $spare_group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no spare master $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend group_masters $master
    }
}
set group_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $group_masters]
set group_rows {{} {} {}}
set row_widths {0 0 0}
foreach master $group_masters {
    set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset group_rows $shortest [concat [lindex $group_rows $shortest] $master]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# SITES
set rows_file $build_dir/spare_rows.txt
set stream [open $rows_file w]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $stream "[$box xMin] [$box yMin] [$box xMax] [$row getOrient]"
}
close $stream
set blockages_file $build_dir/spare_blockages.txt
set stream [open $blockages_file w]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
set sites_file $build_dir/spare_sites.txt
set site_width_dbu [expr {round($site_width * $dbu)}]
puts [exec python3 flow/spare_sites.py --rows $rows_file --blockages $blockages_file --groups $spare_groups \
          --width $group_width --row-height $row_height_dbu --site $site_width_dbu \
          --step [expr {round($spare_sample_step * $dbu)}] --output $sites_file]

proc row_orient {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            return [$row getOrient]
        }
    }
    error "no row at $x $y for a spare group"
}

# CELLS
# Every input is held low by the group's tie-low cells, at most max_fanout inputs each. The flop is
# held in reset with its clock low, so its output is defined and it draws no clock power.
set groups 0
set stream [open $sites_file]
set report [open $report_dir/spare_groups.txt w]
puts $report [gets $stream]
while {[gets $stream line] >= 0} {
    lassign $line index x y
    set prefix [format "%sg%03d" $spare_prefix $index]
    set counts [dict create]
    set inputs {}
    set ties {}
    foreach row {0 1 2} {
        set row_y [expr {$y + $row * $row_height_dbu}]
        set orient [row_orient $x $row_y]
        set cell_x $x
        foreach master [lindex $group_rows $row] {
            regsub {^sg13g2_} [$master getName] {} function
            regsub {_[0-9]+$} $function {} function
            dict incr counts $function
            set inst [odb::dbInst_create $block $master ${prefix}_${function}_[expr {[dict get $counts $function] - 1}]]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus LOCKED
            set cell_x [expr {$cell_x + [$master getWidth]}]
            if {$function eq "tielo"} {
                lappend ties $inst
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
        }
    }
    if {[llength $inputs] > [llength $ties] * $max_fanout} {
        error "$prefix: [llength $inputs] inputs for [llength $ties] tie cells"
    }
    set per_tie [expr {int(ceil([llength $inputs] / double([llength $ties])))}]
    foreach tie $ties {
        set net [odb::dbNet_create $block ${prefix}_tie_[lsearch -exact $ties $tie]]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs 0 [expr {$per_tie - 1}]] {
            $iterm connect $net
        }
        set inputs [lrange $inputs $per_tie end]
    }
    puts $report [format "%s %.2f %.2f %s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                      [join [lmap {name count} $counts {string cat $name:$count}]]]
    incr groups
}
close $stream
close $report
if {$groups != $spare_groups} {
    error "$groups spare groups placed, $spare_groups asked for"
}
global_connect

# Repair, resizing and buffering leave the spares and their tie nets alone.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

write_db $build_dir/2_4_spares.odb
write_def $build_dir/2_4_spares.def
