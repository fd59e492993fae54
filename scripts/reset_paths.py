"""Reports every combinational path from rst_n or an asynchronously set flop
to an SRAM wrapper input or to the D input of a flop that drives a clock mux."""
import json
import sys
from collections import deque

ASYNC_FLOPS = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch"}
SRAMS = {"sram_256x64", "sram_256x32", "sram_64x28"}
STOPS = {"clock_mux", "clock_gate", "clock_delay"} | SRAMS

module = json.load(open(sys.argv[1]))["modules"]["arabis_rng"]
cells = module["cells"]

names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0])):
    for index, bit in enumerate(net["bits"]):
        label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        names.setdefault(bit, label)

# Sources: rst_n and the outputs of asynchronously set flops
sources = {}
for bit in module["ports"]["rst_n"]["bits"]:
    sources[bit] = "rst_n"
for name, cell in cells.items():
    if cell["type"] in ASYNC_FLOPS:
        for bit in cell["connections"]["Q"]:
            sources[bit] = f"{name.removeprefix('$driver$')} (asynchronous set or reset)"

# Forward fan-out of each bit through combinational cells
fanout = {}
for name, cell in cells.items():
    if cell["type"] in ASYNC_FLOPS | SYNC_FLOPS | STOPS:
        continue
    directions = cell["port_directions"]
    inputs = [bit for port, bits in cell["connections"].items() if directions[port] == "input" for bit in bits]
    outputs = [bit for port, bits in cell["connections"].items() if directions[port] == "output" for bit in bits]
    for bit in inputs:
        fanout.setdefault(bit, []).extend((name, out) for out in outputs)

# Ends: SRAM inputs other than the clock, and the D inputs of the divider flops
ends = {}
mux_clocks = {bit for cell in cells.values() if cell["type"] == "clock_mux"
              for bit in cell["connections"]["functional_clock"]}
for name, cell in cells.items():
    if cell["type"] in SRAMS:
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and port != "clock":
                for bit in bits:
                    ends.setdefault(bit, []).append(f"{name.removeprefix('$driver$')}.{port}")
    elif cell["type"] in SYNC_FLOPS | ASYNC_FLOPS and set(cell["connections"]["Q"]) & mux_clocks:
        for bit in cell["connections"]["D"]:
            ends.setdefault(bit, []).append(f"{name.removeprefix('$driver$')}.D")

divider_count = sum(1 for pins in ends.values() for pin in pins if pin.endswith(".D"))
if not divider_count or not any(pin for pins in ends.values() for pin in pins if not pin.endswith(".D")):
    print(f"FAIL found {divider_count} divider flops and no SRAM pins, nothing to check")
    print("reset_paths: 0 passed, 1 failed")
    sys.exit(1)

# Breadth-first search from every source, one path per end pin
previous = {bit: None for bit in sources}
queue = deque(sources)
while queue:
    bit = queue.popleft()
    for cell, out in fanout.get(bit, []):
        if out not in previous:
            previous[out] = bit
            queue.append(out)

offending = {}
for bit, pins in ends.items():
    if bit in previous:
        for pin in pins:
            offending.setdefault(pin, bit)

pin_count = sum(len(pins) for pins in ends.values())
for pin, bit in sorted(offending.items()):
    path = []
    while bit is not None:
        path.append(names.get(bit, f"bit {bit}"))
        source = bit
        bit = previous[bit]
    print(f"FAIL {pin} from {sources[source]}: {' -> '.join(reversed(path))}")

print(f"INFO {pin_count} end pins ({divider_count} divider D inputs), {len(sources)} source bits")
if offending:
    print(f"reset_paths: 0 passed, 1 failed ({len(offending)} pins reached)")
    sys.exit(1)
print("PASS no SRAM input or divider D input reached")
print("reset_paths: 1 passed, 0 failed")
