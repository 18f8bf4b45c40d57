# Extraction takes each layer's resistance from the database, where the platform's estimate settings
# (setRC.tcl) leave per-micron figures in place of the technology LEF's sheet and cut resistances. Sign-off
# extracts with the LEF's own values, so they are set again here before every extraction.
source flow/layer_resistance.tcl
dict for {layer ohms} $lef_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "extraction: [dict size $lef_resistances] layer resistances from the technology LEF, rules $::env(EXTRACT_RULES)"
