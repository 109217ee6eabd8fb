Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS in ``func``
from OpenROAD in the flow, with ideal clocks before the clock tree; sign-off figures
are marked as such. Area is standard-cell area without taps.

==========  ==============  ===========  ========  ========  ========  ========  =====  ===========  ===============
Run         Level           Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)   Record
==========  ==============  ===========  ========  ========  ========  ========  =====  ===========  ===============
trial-1     sq_tile         placement    -368      -394,700  --        --        --     3,060        trial_netlist
trial-2     sq_tile         placement    +104      0         +26.5     --        --     3,354        trial_netlist
trial-3     mouhoun_sq      placement    +56.5     0         +29.7     --        --     3,426        trial_netlist
trial-3     mouhoun_sq      global rt.   -85.5     -940      --        0         --     3,426        trial_netlist
trial-4     mouhoun_sq      placement    -5.0      -8.5      +29.7     --        --     3,474        trial_netlist
route-1     sq_tile         global rt.   +59.5     0         +9.3 FF   0         --     --           tile_route
route-1     sq_tile         det. route   -36.5     -450.6    +4.1 FF   --        0      3,338        tile_route
route-2     sq_tile         global rt.   -1.2      -1.2      +9.9 FF   0         --     --           tile_signoff_1
route-2     sq_tile         sign-off     -8.5      -11.7     +3.9      --        pass   3,321        tile_signoff_1
top-1       mouhoun_sq      det. route   +39.8     0         +3.1 FF   0         0      --           top_clock_tree
top-1       mouhoun_sq      sign-off     +18.6     0         -2.1      --        fail   3,961        top_clock_tree
top-2       mouhoun_sq      global rt.   +25.8     0         +9.9 FF   0         --     --           top_signoff_1
top-2       mouhoun_sq      det. route   +33.2     0         +12.8     --        0      --           top_signoff_1
top-2       mouhoun_sq      sign-off     +33.2     0         -2.2      --        pass   4,013        top_signoff_1
release-1   sq_tile         global rt.   -174.1    -2,605    -34.3 FF  0         --     --           tile_global_route
grt-b       sq_tile         global rt.   -52.8     -637      -10.6 FF  0         --     --           tile_global_route
grt-d       sq_tile         global rt.   -25.1     -248      +4.1 FF   0         --     3,328        tile_global_route
release-2   sq_tile         global rt.   -25.1     -248      +4.1 FF   0         --     3,328        release_2
release-2   sq_tile         det. route   -36.4     -584      +3.7 FF   --        0      3,328        release_2
release-2   sq_tile         sign-off     -36.4     -584      +3.7      --        pass   3,306        release_2
release-3   sq_tile         ECO          +8.3      0         +3.7 FF   --        --     3,328        release_3
release-3   sq_tile         sign-off     +8.3      0         +3.7      --        pass   3,306        release_3
release-3   mouhoun_sq      global rt.   -1.4      -1.4      +2.1 FF   0         --     --           release_3
release-3   mouhoun_sq      det. route   +46.2     0         -3.6 FF   --        0      --           release_3
release-3   mouhoun_sq      ECO          +29.1     0         +8.1 FF   --        0      --           release_3
release-3   mouhoun_sq      sign-off     +29.1     0         +8.0      --        pass   3,932        release_3
release-4   sq_tile         sign-off     +8.3      0         +3.7      --        pass   3,306        release_4
release-4   mouhoun_sq      sign-off     +29.1     0         +8.0      --        pass   3,932        release_4
slew-1      sq_tile         global rt.   +26.4     0         +10.0 FF  0         --     --           release_4_trials
skew-1      mouhoun_sq      global rt.   +2.7      0         +6.8 FF   0         --     --           release_4_trials
release-5   sq_tile         global rt.   +26.4     0         +10.0 FF  0         --     --           release_5
release-5   sq_tile         sign-off     +12.8     0         +5.5      --        pass   3,314        release_5
release-5   mouhoun_sq      global rt.   -109.5    -1,294    +7.5 FF   0         --     --           release_5
release-5b  mouhoun_sq      global rt.   -27.4     -62       +7.5 FF   0         --     --           release_5
release-5b  mouhoun_sq      det. route   +38.6     0         -0.4 FF   --        0      --           release_5
release-5b  mouhoun_sq      sign-off     +51.5     0         -35.1     --        pass   3,864        release_5
release-6   sq_tile         global rt.   -2.3      -2.3      +10.1 FF  0         --     --           release_6
release-7   sq_tile         global rt.   -2.3      -2.3      +10.1 FF  0         --     --           release_7
release-7   sq_tile         ECO          +8.3      0         +7.4 FF   --        0      3,314        release_7
release-7   sq_tile         sign-off     +8.3      0         +7.4      --        pass   3,314        release_7
release-7   mouhoun_sq      global rt.   --        --        --        1,345     --     --           release_7
top-e2      mouhoun_sq      global rt.   -14.4     -38.9     +5.9 FF   0         --     --           release_8
release-8   sq_tile         sign-off     +8.3      0         +7.4      --        pass   3,314        release_8
release-8   mouhoun_sq      global rt.   -14.4     -38.9     +5.9 FF   0         --     --           release_8
release-8   mouhoun_sq      det. route   +35.4     0         +1.9 FF   --        0      --           release_8
release-8   mouhoun_sq      sign-off     +35.4     0         +1.5      --        pass   3,847        release_8
rebuild     mouhoun_sq      global rt.   -17.6     -24.1     +4.5 FF   0         --     --           reproducibility
rebuild     mouhoun_sq      sign-off     +23.8     0         +1.0      --        pass   3,841        reproducibility
repA        mouhoun_sq      placement    --        --        --        --        --     --           reproducibility
release-9   sq_tile         sign-off     +8.3      0         +7.4      --        pass   3,314        release_9
release-9   mouhoun_sq      global rt.   -11.6     -11.6     +12.0 FF  0         --     --           release_9
release-9   mouhoun_sq      det. route   +33.5     0         +1.7 FF   --        0      --           release_9
release-9   mouhoun_sq      ECO          +33.5     0         +8.0 FF   --        0      --           release_9
release-9   mouhoun_sq      sign-off     +33.5     0         +8.2      --        pass   3,865        release_9
release-9b  sq_tile         sign-off     +8.3      0         +7.4      --        pass   3,314        reproducibility
release-9b  mouhoun_sq      sign-off     +33.5     0         +8.2      --        pass   3,865        reproducibility
eco-1       mouhoun_sq_eco  ECO          +33.7     0         +4.9 FF   --        0      --           release_10
eco-2       mouhoun_sq_eco  sign-off     +33.6     0         +8.1      --        pass   3,874        release_10
release-10  sq_tile         sign-off     +8.3      0         +7.4      --        pass   3,314        release_10
release-10  mouhoun_sq      sign-off     +33.5     0         +8.2      --        pass   3,865        release_10
release-10  mouhoun_sq_eco  ECO          +33.6     0         +5.2 FF   --        0      --           release_10
release-10  mouhoun_sq_eco  sign-off     +33.6     0         +8.1      --        pass   3,874        release_10
release-11  sq_tile         global rt.   -34.8     -69.2     +10.0 FF  0         --     --           release_11
release-11  sq_tile         ECO          +9.1      0         +5.3 FF   --        0      --           release_11
release-11  sq_tile         sign-off     +9.1      0         +5.3      --        pass   3,347        release_11
release-11  mouhoun_sq      global rt.   +8.0      0         +12.0 FF  0         --     --           release_11
release-11  mouhoun_sq      sign-off     +43.1     0         -22.4     --        --     --           release_11
release-11  mouhoun_sq      ECO          +43.1     0         --        --        0      --           release_11
release-11  mouhoun_sq      sign-off     +43.1     0         +8.7      --        pass   3,925        release_11
release-12  sq_tile         global rt.   -34.8     -69.2     +10.0 FF  0         --     --           release_12
release-12  sq_tile         ECO          +9.1      0         +5.3 FF   --        0      --           release_12
release-12  sq_tile         sign-off     +9.1      0         +5.3      --        pass   3,347        release_12
release-12  mouhoun_sq      global rt.   -17.1     -20.3     +12.0 FF  0         --     --           release_12
release-12  mouhoun_sq      ECO          +24.7     0         --        --        0      --           release_12
release-12  mouhoun_sq      sign-off     +24.7     0         +7.8      --        pass   3,971        release_12
release-13  sq_tile         sign-off     +9.1      0         +5.3      --        pass   3,347        release_13
release-13  mouhoun_sq      global rt.   +9.7      0         +12.0 FF  0         --     --           release_13
release-13  mouhoun_sq      ECO          +35.6     0         --        --        0      --           release_13
release-13  mouhoun_sq      sign-off     +19.3     0         +7.3      --        pass   4,071        release_13
release-14  sq_tile         sign-off     +9.1      0         +5.3      --        pass   3,347        release_14
release-14  mouhoun_sq      global rt.   +9.7      0         +12.0 FF  0         --     --           release_14
release-14  mouhoun_sq      ECO          +35.6     0         --        --        0      --           release_14
release-14  mouhoun_sq      sign-off     +19.3     0         +7.3      --        pass   4,071        release_14
==========  ==============  ===========  ========  ========  ========  ========  =====  ===========  ===============
