# sheet and cut resistances of the technology LEF, by layer
proc lef_layer_resistances {path} {
    set values {}
    set layer ""
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
            dict set values $layer $value
        }
    }
    close $handle
    return $values
}

set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set lef_resistances [lef_layer_resistances $tech_lef]
if {[dict size $lef_resistances] < 10} {
    error "found [dict size $lef_resistances] layer resistances in $tech_lef"
}
