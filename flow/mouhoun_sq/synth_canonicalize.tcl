# TILE PARAMETERS
# The front end turns the tile's genvars into parameters of the blackboxed
# module and sets them on every instance, and OpenROAD's netlist reader takes
# no parameters on a macro. The tile has none of its own, so all are dropped.
set tile_text [tee -q -s result.string dump =sq_tile]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $tile_text] {
  setparam -unset $name t:sq_tile
}
