# fill cells on the supplies
# The filler placement leaves the new cells' supply pins open, and the final report connects them only
# after routing is saved, so the routed database is connected and saved again here.
global_connect
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
