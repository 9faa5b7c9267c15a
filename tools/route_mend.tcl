# mends the markers that detailed routing left with the router's own
# command, and stops on any that remain
set markers [finish_route -verbose]
puts "routing markers left after mending: $markers"
if {$markers > 0} {
  error "$markers routing markers remain after detailed routing"
}
