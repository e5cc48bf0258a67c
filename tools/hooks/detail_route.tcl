# markers that the route leaves are mended in place
set markers_left [finish_route]
puts "router markers after finish_route: $markers_left"
