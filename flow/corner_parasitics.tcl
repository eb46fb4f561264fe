# Parasitics of the hand-off views, by corner

# Each corner reads the timing ECO's extraction for that corner, calibrated against
# sign-off's RC (maximum at slow, minimum at fast, nominal at typical). Release 1.3's
# views read the flow's one nominal extraction at every corner, which left the slow
# views optimistic and the fast views pessimistic against sign-off. A missing corner
# file stops the session, since the nominal extraction beside it would pass unnoticed.
proc read_corner_parasitics {corner} {
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  if {![file exists $spef]} {
    error "views: no parasitics for the $corner corner ($spef); the timing ECO writes them"
  }
  read_spef $spef
}
