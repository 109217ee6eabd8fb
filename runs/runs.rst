Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS in ``func``
from OpenROAD in the flow, with ideal clocks before the clock tree; sign-off figures
are marked as such. Area is standard-cell area without taps.

==========  ==========  ===========  ========  ========  ========  ========  =====  ===========  ===============
Run         Level       Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)   Record
==========  ==========  ===========  ========  ========  ========  ========  =====  ===========  ===============
trial-1     sq_tile     placement    -368      -394,700  --        --        --     3,060        trial_netlist
trial-2     sq_tile     placement    +104      0         +26.5     --        --     3,354        trial_netlist
trial-3     mouhoun_sq  placement    +56.5     0         +29.7     --        --     3,426        trial_netlist
trial-3     mouhoun_sq  global rt.   -85.5     -940      --        0         --     3,426        trial_netlist
trial-4     mouhoun_sq  placement    -5.0      -8.5      +29.7     --        --     3,474        trial_netlist
route-1     sq_tile     global rt.   +59.5     0         +9.3 FF   0         --     --           tile_route
route-1     sq_tile     det. route   -36.5     -450.6    +4.1 FF   --        0      3,338        tile_route
==========  ==========  ===========  ========  ========  ========  ========  =====  ===========  ===============
