# Nancy-DAM next stepping base settings

# Speed grade
# The base is built at the speed grade's period and signed off at both.
source flow/settings_1100mhz.tcl

# Spare cells
# Clusters stand on a square grid of spare_pitch over revision B's core, and
# one more stands at the centre of the registers of each unit of late logic.
# Each cluster holds spare_mix (master and count), laid out in rows of at most
# spare_row_width um, and one tie-low cell for every spare_tie_fanout of their
# inputs. The tie-low cells are the cluster's spare tie-low cells too.
set spare_pitch 24.3
# Every logic cell must lie within spare_distance um of each spare type.
set spare_distance 27.0
set spare_mix {
  INVx2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  HB1xp67_ASAP7_75t_R 1
  HB2xp67_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
  ICGx1_ASAP7_75t_R 1
}
set spare_late_units {u_window_check u_counter_update u_event_queue u_wr_output}
set spare_row_width 5.4
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
