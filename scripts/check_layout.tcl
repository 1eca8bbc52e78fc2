foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
puts "== SECTION sdc"
read_sdc $::env(CHECK_SDC)
puts "== END sdc"

puts "== SECTION setup"
check_setup -verbose
puts "== END setup"

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

puts "== SECTION macros"
foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "outside the die"
    }
    if {$grid > 0 && ([$inst getLocation] ne "" && ([lindex [$inst getLocation] 0] % $grid || [lindex [$inst getLocation] 1] % $grid))} {
        lappend faults "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    if {[llength $faults]} {
        puts "macro [$inst getName] illegal: [join $faults {, }]"
    } else {
        puts "macro [$inst getName] legal [$inst getOrient]"
    }
}
puts "macros [llength $macros]"
puts "== END macros"

# SUPPLIES
puts "== SECTION supplies"
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open
            if {$open <= 20} {
                puts "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "unconnected supply pins $open"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        puts "supply net [$net getName] wires [llength [$net getSWires]]"
    }
}
puts "== END supplies"
