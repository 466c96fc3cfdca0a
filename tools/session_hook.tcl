# A script in a new session of the router, with the caller's environment and thread count, its output in a log.
# The top's post-route ECO extracts its clock nets so (flow/top/eco.tcl, CLOCK EXTRACTION).
proc tool_run_session {script log} {
  exec laypnr -threads $::env(THREADS) -no_splash -exit $script > $log 2>@1
}
