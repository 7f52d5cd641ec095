# Functions that the release 1.5 ECO takes from release 1.4's top, over the
# registers of the output buffer and the captured address. The states are
# drawn so that each function is often high and often low.

RING = "u_output_buffer.u_ring"
FIFO = "u_output_buffer.u_fifo"
BRIDGE = "u_control.u_bridge"
ADDRESSES = [0x000, 0x008, 0x088, 0x08C, 0x080, 0x004, 0x00C, 0x048, 0x108, 0x00A]
FLAGS = {
    "write_valid": "u_output_buffer.write_valid",
    "read_valid": f"{RING}.read_valid",
    "out_valid": f"{FIFO}.out_valid",
    "filled_0": f"{FIFO}.filled[0]",
    "filled_1": f"{FIFO}.filled[1]",
    "filled_2": f"{FIFO}.filled[2]",
    "filled_3": f"{FIFO}.filled[3]",
}


def set_bits(state, name, width, value):
    for bit in range(width):
        state[f"{name}[{bit}]"] = (value >> bit) & 1


def field(state, name, width):
    return sum(state[f"{name}[{bit}]"] << bit for bit in range(width))


def pattern(rng):
    state = {}
    write = rng.getrandbits(10)
    choice = rng.random()
    if choice < 0.5:
        read = write
    elif choice < 0.8:
        read = (write - rng.choice([1, 2, 3, 4, 5, 512])) % 1024
    else:
        read = rng.getrandbits(10)
    set_bits(state, f"{RING}.write_pointer", 10, write)
    set_bits(state, f"{RING}.read_pointer", 10, read)
    set_bits(state, f"{FIFO}.head", 3, rng.getrandbits(3))
    sparse = rng.random() < 0.5
    for name in FLAGS.values():
        state[name] = int(rng.random() < 0.1) if sparse else rng.getrandbits(1)
    address = rng.choice(ADDRESSES) if rng.random() < 0.7 else rng.getrandbits(12)
    set_bits(state, f"{BRIDGE}.access_address", 12, address)
    return state


def first_ready(state):
    write = field(state, f"{RING}.write_pointer", 10)
    read = field(state, f"{RING}.read_pointer", 10)
    head = field(state, f"{FIFO}.head", 3)
    return write != read and (read - head) % 8 < 4


def word(state):
    return (field(state, f"{BRIDGE}.access_address", 12) >> 2) & 0x1F


targets = {
    "first_ready": first_ready,
    "word_0": lambda state: word(state) == 0,
    "word_2": lambda state: word(state) == 2,
    "address_7": lambda state: state[f"{BRIDGE}.access_address[7]"],
}
for short, name in FLAGS.items():
    targets[short] = (lambda register: lambda state: state[register])(name)
