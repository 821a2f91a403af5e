# Layout tool options of the metal-only change

# Mend antenna violations with metal alone, so that the router adds no cell to the base layers
proc tool_metal_route_options {} {
    return [list -bridge_antennas]
}
