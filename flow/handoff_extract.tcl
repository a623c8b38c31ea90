# Hand-off extraction of the final layout

source flow/load.tcl
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_NOMINAL_SPEF)

# Extract with the LEF's layer values, as sign-off does, whatever the database carries for estimates
puts "Loading $database"
read_db $database
extract_routed $spef
puts "Handoff: extracted $database into $spef with the LEF's layer values"
