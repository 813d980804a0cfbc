# GLOBAL ROUTE SETTINGS
# Read by both sessions of the global route stage, so that a change restarts the stage alone.
# Share of nets, worst slack first, that the global router routes ahead of the rest. Probed on the
# balanced global route database of run 018 (10ee11b) at 3 threads: 10 gave the same routes and
# slack as the router's default (setup at SS -300.0 ps, TNS -115.8 ns before repair), 0 gave
# -513.4 ps, 30 gave -267.2 ps and TNS -79.1 ns with 14% more guide area on M7, and 60 gave -231.5
# ps but TNS -107.6 ns. After the setup repair of the second session, 30 read -56.6 ps (TNS -6.72
# ns) against the run's -68.2 ps (TNS -6.91 ns); its hold repair was not run to the end.
# Run 019 carried 30 through a full repair session: setup after repair read -40.9 ps, but the
# incremental route that follows the repair ended with overflow (GRT-0116) and stopped the stage,
# so the router's default is back until an incremental route with 30 has been seen to pass.
set critical_nets_percentage 10
