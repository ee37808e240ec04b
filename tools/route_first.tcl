# Sourced by flow/metal.tcl ahead of its detailed route where ROUTE_HOOK names it.
# laypnr's detailed router lets a net leave its guides' layers when it routes for
# timing, and in the first metal-fix run 22 of the 45 changed nets went up to M5
# and M6. Routed first and untimed (-first_nets, -no_timing), the changed nets
# keep to their guides, which the fix holds to M2 to M4, and no other net moved.
lappend route_options -first_nets $route_nets -no_timing
