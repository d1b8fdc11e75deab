# Spare cells for metal-only changes: the contents of one cluster, and how far a cluster may be from any cell.
# Each entry is cell, kind and count. Logic is low-Vt, so that a gate added to a closed path costs little. The one
# flop is the regular-Vt scan flop that every register of the block uses; its clock pin is on the core clock tree
# and costs power in every cycle, so a cluster holds one.

set spare_prefix spare_
set spare_reach_um 25.0

set spare_cluster {
  {SDFHx1_ASAP7_75t_R flop 1}
  {NAND2x1_ASAP7_75t_L nand2 2}
  {NOR2x1_ASAP7_75t_L nor2 2}
  {AND2x2_ASAP7_75t_L and2 1}
  {OR2x2_ASAP7_75t_L or2 1}
  {NAND3x1_ASAP7_75t_L nand3 1}
  {NOR3x1_ASAP7_75t_L nor3 1}
  {AOI22x1_ASAP7_75t_L aoi22 1}
  {OAI22x1_ASAP7_75t_L oai22 1}
  {AO22x1_ASAP7_75t_L ao22 2}
  {AOI21x1_ASAP7_75t_L aoi21 1}
  {OAI21x1_ASAP7_75t_L oai21 1}
  {XOR2x2_ASAP7_75t_L xor2 1}
  {XNOR2x2_ASAP7_75t_L xnor2 1}
  {INVx2_ASAP7_75t_L inv 2}
  {BUFx4_ASAP7_75t_L buf 1}
}

# Every input of a cluster is tied low through its own tie cell, so that a change can cut any one of them.
set spare_tie {TIELOx1_ASAP7_75t_L tie 1}

# Cluster centres lie on a lattice whose diamonds of this radius (distance along x plus along y) tile the core.
# The rest of the reach is left for the spread of a cluster's own cells.
set spare_lattice_um 21.0
