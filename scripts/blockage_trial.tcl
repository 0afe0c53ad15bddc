# Global placement alone, with or without the former partial blockages
# Usage: DATABASE=build/flow/results/2_4_scan.odb OUT=trial.odb DENSITY=0.74 BLOCKAGES=1 openroad -exit -no_init
# -threads 7 scripts/blockage_trial.tcl. Placement is driven by wire length alone, without the timing- and
# routability-driven modes, so it takes minutes; scripts/counter_map.tcl then maps the drop counters.

foreach name {DATABASE OUT DENSITY BLOCKAGES} {
    if {![info exists ::env($name)]} {
        error "blockage_trial: set $name"
    }
}
if {![file exists $::env(DATABASE)]} {
    error "blockage_trial: $::env(DATABASE) not found"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add the two windows that global placement held back before da530b5
if {$::env(BLOCKAGES)} {
    foreach {box max_density} {{10.0 40.0 50.0 80.0} 70.0 {48.0 55.0 80.0 95.0} 65.0} {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setMaxDensity $max_density
        puts "blockage_trial: partial blockage at ($box) with a max density of $max_density%"
    }
}

# Place and save
global_placement -density $::env(DENSITY) -pad_left 1 -pad_right 1
write_db $::env(OUT)
