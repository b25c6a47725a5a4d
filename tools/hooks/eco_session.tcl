# ECO session

# laypnr's incremental session places the cells that changed and routes the nets whose
# pins changed, keeping every other wire. eco_session_open starts it before the edits;
# eco_session_route ends it with the global route of the changed nets and returns the
# overflow and timing that it reports.
proc eco_session_open {} {
  follow_edits
}

proc eco_session_route {} {
  return [follow_edits]
}

# Price area low against the period in repair, since an ECO adds a few hundred cells to
# a block of 70,000
proc eco_repair_price {} {
  set_opt_config -area_per_period 100
}
