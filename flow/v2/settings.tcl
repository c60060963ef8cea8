# version 2 of the top: status bit 8 (egress held) and IDCODE version 2, made in metal on
# the base top's layout (specification, Version 2)
set base_dir build/pme_cluster
set v2_dir [expr {[info exists ::env(V2_BUILD_DIR)] ? $::env(V2_BUILD_DIR) : "build/pme_cluster_v2"}]
set base_def $base_dir/eco.def
set base_odb $base_dir/eco.odb

# nets of the base that the patch reads, each with the master that must drive it
#   hold      egress port register waits (its enable low), a leaf of the enable's tree
#   run       reset tree leaf beside the egress strip, high out of reset
#   taken_n   low when a STATUS_READ pair is taken out of reset, a leaf of its select
#   data_old  the D input of the record's data bit 72 (status word bit 8)
set v2_taps {
  hold     _023180_ INVx2_ASAP7_75t_SL
  run      net4464  BUFx4_ASAP7_75t_R
  taken_n  net2757  BUFx5_ASAP7_75t_R
  data_old _050033_ NAND2x1_ASAP7_75t_R
}

# spare cells by group, kind and pins; a pin names a tap or a new net
#   egress: held_next_n = !(run & (hold | (held & !taken))), a plain flop gives held;
#   the buffer is the hold fix of the path from m_axis_tready, which has no input delay
#   at its earliest; the config group's buffer drives the long wire to the egress group
#   config: data_new = data_old | (taken & held)
set v2_cells {
  egress dffhqn0 {D held_next_n QN held}
  egress inv0    {A held Y held_n}
  egress nor20   {A held_n B taken_far Y keep}
  egress oai220  {A1 run A2 run B1 hold B2 keep Y held_next_early}
  egress buf0    {A held_next_early Y held_next_n}
  config inv0    {A taken_n Y taken}
  config buf0    {A taken Y taken_far}
  config nand20  {A taken B held Y status_n}
  config inv1    {A data_old Y data_n}
  config nand21  {A data_n B status_n Y data_new}
}

# each group is the one nearest to the driver of a tap
set v2_groups {
  egress hold
  config data_old
}

# register pins that move to a new net
set v2_moves {
  {u_config.top_data_q[72]$_SDFFE_PP0P_} D data_new
}

# the IDCODE's version field becomes 2: bit 28 to 0 and bit 29 to 1, which trade ties
set v2_version 2

# the changed nets are routed on these layers only, so that the layers above stay as the
# base's
set v2_min_layer M2
set v2_max_layer M5
