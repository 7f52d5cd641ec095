# Functions that the release 1.7 ECO takes from the routed top: the input
# buffer's ready register and the synchronized core reset

REGISTERS = {
    "ready": "u_input_buffer.in_ready",
    "core_reset": "u_core_reset.reset",
}


def pattern(rng):
    return {name: rng.getrandbits(1) for name in REGISTERS.values()}


targets = {}
for short, name in REGISTERS.items():
    targets[short] = (lambda register: lambda state: state[register])(name)
