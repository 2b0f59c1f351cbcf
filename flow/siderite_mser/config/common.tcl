# design
set DESIGN siderite_mser
set THREADS 8

# kit
# The technology and cell LEFs are the flow platform's copies, because the sign-off checks read those: the kit's own
# technology LEF names its TopVia1 rule differently, and a DEF written against it does not read back there.
set KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set PLATFORM_LEF [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lef
set TECH_LEF $PLATFORM_LEF/sg13g2_tech.lef
# The SRAM macros stand inside the engines, so the top reads none of their views.
set MACROS {}
set CELL_LEFS [list $PLATFORM_LEF/sg13g2_stdcell.lef]
foreach macro $MACROS { lappend CELL_LEFS $KIT/sg13g2_sram/lef/$macro.lef }
set CORNERS {slow fast}
# The cells' timing is the flow platform's copy of the kit's Liberty, which sign-off reads too.
set PLATFORM_LIB [file dirname $PLATFORM_LEF]/lib
set LIBERTY(slow) [list $PLATFORM_LIB/sg13g2_stdcell_slow_1p08V_125C.lib]
set LIBERTY(fast) [list $PLATFORM_LIB/sg13g2_stdcell_fast_1p32V_m40C.lib]
set LIBERTY(typ) [list $PLATFORM_LIB/sg13g2_stdcell_typ_1p20V_25C.lib]
set CAPACITANCE_SCALE(slow) 1.12
set CAPACITANCE_SCALE(fast) 0.88
set CAPACITANCE_SCALE(typ) 1.0

# the engine's abstract and its timing view at each corner, from the engine's own layout
set ENGINE_VIEWS $::env(FLOW_VIEWS)
lappend CELL_LEFS $ENGINE_VIEWS/mser_engine.lef
foreach corner {slow fast typ} {
    lappend LIBERTY($corner) $ENGINE_VIEWS/mser_engine_$corner.lib
}
set RC_SCRIPT $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set SITE CoreSite
set DONT_USE {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The top's signals run the channels' length on Metal4 and Metal5 (see the layer adjustments), so placement and
# repair estimate its wires as Metal4, the slower of the two.
set WIRE_RC_SIGNAL_LAYER Metal4
