source flow/common/asap7.tcl

read_db build/mouhoun_sq/final.odb

# ABSTRACT
# The top is the last level, so its abstract is a plain one: pins, supply
# pins and every occupied layer obstructed.
file mkdir build/mouhoun_sq/views
write_abstract_lef -bloat_occupied_layers build/mouhoun_sq/views/mouhoun_sq.lef
