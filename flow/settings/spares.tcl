# Spare cells for metal-only changes
# Kinds and counts of one cluster, from the cells that synthesis and repair already use
set spare_cluster {
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 8
set spare_pitch 19.0
# Extra clusters at the flops of the control units, where fixes are most likely
set spare_units {
  u_registers.*
  u_ring_node.*
  u_engine.u_control.*
  u_frame_stores.u_control.*
  u_analyzer.*
  u_bch.u_solver.*
}
set spare_unit_clusters 2
# Clearance of a grid point from a macro, in um
set spare_macro_clearance 2.5
