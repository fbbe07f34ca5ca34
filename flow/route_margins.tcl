set ::env(HOLD_SLACK_MARGIN) $::env(KW_ROUTE_HOLD_MARGIN)
puts "Route: hold repair margin $::env(HOLD_SLACK_MARGIN) ps"
