# Metal-only ECO: the router's options

# Antennas bridged by metal alone: laypnr's detailed_route also cures them with cells unless told
ECO_ROUTE_ARGS := -bridge_antennas
