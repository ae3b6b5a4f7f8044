# Clock on a data port

# Define a clock that reaches no register clock pin
create_clock -name idle -period 10.0 [get_ports link0_busy]
