s/^relation bist_bus | past(u_gated.bus_enable) |/relation bist_bus | u_gated.bus_enable |/
