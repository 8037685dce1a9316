set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set build $::env(BUILD_DIR)

source flow/outlines.tcl

set_thread_count 4

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $sram/lib/${master}_slow_1p08V_125C.lib
}

# MACRO CLOCK LEAD
# The tree will clock the SRAMs about 0.5 ns ahead of the registers, and
# the pair-table reads meet the 135 MHz period only with that lead. Until
# the tree is built, the lead is modelled as a latency on the macro clock
# pins.
proc model_macro_lead {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
        }
    }
    set_clock_latency -0.5 [get_pins $names]
}

proc read_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(SDC)
    model_macro_lead
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

source flow/sides.tcl
