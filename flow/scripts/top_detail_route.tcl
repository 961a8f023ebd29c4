# spf_top detailed routing layers

# Keep signals off TopMetal1
# TopMetal1 is in the global router's list only for its capacity count, and
# the detailed router takes the same list, so it put 3 um of signal there
# (run top-r2).
set_routing_layers -signal Metal2-Metal5
puts "top_detail_route: signals on Metal2 to Metal5"
