Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner (1.08 V, 125 C, 5% OCV, uncertainty in), hold is the worst hold slack
at the fast corner, area is the standard-cell area. A record of each run is
in this folder under its id.

=====  ==========  =========  =================  ========  ========  =========  ========  =====  ==========  ============================================
id     commit      level      stage reached      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)  note
=====  ==========  =========  =================  ========  ========  =========  ========  =====  ==========  ============================================
r01    7efa6df     slice      synthesis          --        --        --         --        --     721,155     WAYS 4, 41,907 cells
r01    7efa6df     slice      synthesis          --        --        --         --        --     676,691     WAYS 2, 39,608 cells; chosen
r01    7efa6df     top        synthesis          --        --        --         --        --     349,486     15,201 cells, slices as blocks
r02    f919b09     slice      detailed place     -1.077    -68.6     -0.285     --        --     --          44,096 cells placed, 66.3% utilization
r02    f919b09     top        detailed place     -5.285    -720      +0.095     --        --     --          19,176 cells placed, 66.1% utilization
=====  ==========  =========  =================  ========  ========  =========  ========  =====  ==========  ============================================
