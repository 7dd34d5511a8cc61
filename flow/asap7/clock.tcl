# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, where M5, which carries the trunks, has 19. The tree is
# estimated on M5 and built of LVT buffers, whose delay is the shortest that the SLVT cap leaves. The leaf
# clusters are driven by the smallest buffer, which cut the tree's share of the power and left the register
# clock pins at 49 ps of slew at the typical corner, against sign-off's 60 ps.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_buffer BUFx2_ASAP7_75t_L \
  -sink_clustering_max_diameter 20
