source $platform_dir/setRC.tcl

# CUT RESISTANCE
# The platform's RC script writes its estimate values into the database's cut layers (2 ohm for Via1 to
# Via4), and extraction takes them from there. Sign-off extracts with the technology LEF's values (20 ohm),
# which nearly doubles the resistance of a routed net, so extraction gets those back. Estimates do not read
# these values.
set cuts_set 0
set lef [open $tech_lef r]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
            $cut setResistance $ohms
            incr cuts_set
        }
    }
}
close $lef
if {!$cuts_set} {
    error "$tech_lef: no cut layer with a resistance"
}

# PARASITICS BY CORNER
# Sign-off extracts once and times the fast corner with 0.88 and the slow one with 1.12 times the
# capacitance. A routed layout is timed on copies of the extraction scaled the same way.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc read_corner_parasitics {corners} {
    global platform_dir build_dir corner_capacitance
    extract_for_timing $platform_dir/rcx_patterns.rules
    set nominal $build_dir/parasitics_[pid].spef
    write_spef $nominal
    set file [open $nominal r]
    set text [read $file]
    close $file
    file delete $nominal
    if {![regexp {\n\*C_UNIT 1 PF\n} $text]} {
        error "$nominal: the capacitance unit is not 1 PF"
    }
    foreach corner $corners {
        if {![dict exists $corner_capacitance $corner]} {
            error "corner $corner has no capacitance scale"
        }
        set spef $build_dir/parasitics_[pid]_$corner.spef
        set file [open $spef w]
        puts -nonewline $file [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [dict get $corner_capacitance $corner] PF\n"]
        close $file
        read_spef -corner $corner $spef
        file delete $spef
    }
}
