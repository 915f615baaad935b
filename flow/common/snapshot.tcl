read_db $::env(RESULTS_DIR)/3_place.odb
set def $::env(OBJECTS_DIR)/3_place.def
write_def $def
exec klayout -zz -rd zsr_def=$def -rd zsr_png=$::env(WORK_HOME)/../$::env(DESIGN_NAME)_placed.png \
  -r $::env(ZSR_FLOW)/common/snapshot.py
