"""Host packets of the nibble interface, inbound requests and outbound replies."""

PAYLOAD = (0x0, 0x1)
REG_WRITE = 0x2
REG_READ = 0x3
MEM_WRITE = 0x4
MEM_READ = 0x5

RX_PAYLOAD = (0x8, 0x9)
REG_REPLY = 0xA
MEM_REPLY = 0xB
WRITE_ACK = 0xC

# nibbles after the type of each outbound packet
REPLY_LENGTH = {0x8: 8, 0x9: 8, REG_REPLY: 5, MEM_REPLY: 9, WRITE_ACK: 1}

STATUS_DONE = 0
STATUS_IN_RESET = 1
STATUS_BAD_ADDRESS = 2


def field(value, nibbles):
    return [(value >> (4 * (nibbles - 1 - k))) & 0xF for k in range(nibbles)]


def payload(pair, nibbles):
    assert 1 <= len(nibbles) <= 256
    return [PAYLOAD[pair]] + field(len(nibbles) - 1, 2) + list(nibbles)


def reg_write(address, data):
    return [REG_WRITE] + field(address, 2) + field(data, 4)


def reg_read(address):
    return [REG_READ] + field(address, 2)


def mem_select(pair, ram):
    return (pair << 3) | ram


def mem_write(pair, ram, address, data):
    return [MEM_WRITE, mem_select(pair, ram)] + field(address, 2) + field(data, 8)


def mem_read(pair, ram, address):
    return [MEM_READ, mem_select(pair, ram)] + field(address, 2)


def decode(stream):
    """Splits an outbound stream of (start, nibble) into packets (type, [nibbles])."""
    packets = []
    current = None
    for start, nibble in stream:
        if start:
            if current is not None:
                raise ValueError("packet cut short at type %x" % current[0])
            if nibble not in REPLY_LENGTH:
                raise ValueError("unknown outbound type %x" % nibble)
            current = (nibble, [])
        elif current is None:
            raise ValueError("nibble outside a packet")
        else:
            current[1].append(nibble)
        if current is not None and len(current[1]) == REPLY_LENGTH[current[0]]:
            packets.append(current)
            current = None
    return packets


def value(nibbles):
    out = 0
    for nibble in nibbles:
        out = (out << 4) | nibble
    return out
