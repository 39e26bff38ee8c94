# DESIGN
set top baskunchak_fec
# Level from the design description: baskunchak_fec, or its 18-iteration grade baskunchak_fec_l18
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $top}]
# Stage folders live under $build; BUILD moves them for trial runs.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set netlist $build/synth/$top.v
set flow_sdc constraints/flow.sdc
set threads 8
# Units that synthesis keeps apart, so that cells carry their unit's name
set kept_units {lane_input framer frame_stores ldpc_engine bch_decoder analyzer register_file ring_node}

# KIT
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
set macro_lefs [lmap master $memory_masters {string cat $platform/lef/$master.lef}]
set macro_libs [lmap master $memory_masters {string cat $platform/lib/NLDM/$master.lib}]

# Liberty by corner, LVT first (flops and clock buffers), then RVT and SLVT
foreach {corner tag} {slow SS typical TT fast FF} {
  set libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                     SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      lappend libs($corner) $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
}
set rc_setup $platform/setRC.tcl
set rc_rules $platform/rcx_patterns.rules

# Sub-unit drive strengths crowd the pins, scan flops come in by the swap, and DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Outline and pins of the level
source flow/settings/$level.tcl
