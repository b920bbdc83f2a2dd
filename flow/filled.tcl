# fill cells on the supplies
# The filler placement leaves the new cells' supply pins open in the routed database, and the final
# report connects them only after it is saved, so they are connected and the database saved again here.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
