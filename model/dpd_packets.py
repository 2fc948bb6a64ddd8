"""Vitreous-DPD stream packets"""

MASK64 = (1 << 64) - 1
BLOCK_ID = 0x44504431

# Command opcodes
NOP = 0x00
WRITE = 0x01
READ = 0x02
REFRESH = 0x03

COMMAND_NAMES = {NOP: 'NOP', WRITE: 'WRITE', READ: 'READ', REFRESH: 'REFRESH'}

# Response types
RESET_NOTICE = 0x80
COEFFICIENTS = 0x81
READ_RESPONSE = 0x82
CAPTURE_STATUS = 0x83
ERROR = 0x84

RESPONSE_NAMES = {
    RESET_NOTICE: 'RESET_NOTICE',
    COEFFICIENTS: 'COEFFICIENTS',
    READ_RESPONSE: 'READ_RESPONSE',
    CAPTURE_STATUS: 'CAPTURE_STATUS',
    ERROR: 'ERROR',
}

RESPONSE_BEATS = {
    RESET_NOTICE: 1,
    COEFFICIENTS: 17,
    READ_RESPONSE: 1,
    CAPTURE_STATUS: 2,
    ERROR: 1,
}

# Error codes
ERROR_MALFORMED = 1
ERROR_OPCODE = 2
ERROR_ADDRESS = 3
ERROR_RANGE = 4

# Capture status codes
STATUS_GOOD = 0
STATUS_REF_GAP = 1
STATUS_OBS_GAP = 2
STATUS_OBS_PASSED = 3
STATUS_OBS_RESET = 4

# Registers: address -> (name, writable, reset value, field mask, maximum)
REGISTERS = {
    0x0000: ('ID', False, BLOCK_ID, 0xFFFFFFFF, None),
    0x0001: ('MODE', True, 0, 0x1, 1),
    0x0002: ('CAPTURE_LENGTH', True, 3, 0x3, 3),
    0x0003: ('SETTLE', True, 256, 0x1FFF, 8000),
    0x0004: ('OBS_OFFSET', True, 0, 0xFFFFFFFF, 0xFFFFFFFF),
    0x0005: ('DIAG_LOAD', True, 64, 0x1FFFF, 131071),
    0x0006: ('STATUS', False, None, None, None),
}
REGISTER_ADDRESS = {entry[0]: address for address, entry in REGISTERS.items()}
DIAG_LOAD_MIN = 1

LENGTHS = {0: 64, 1: 128, 2: 256, 3: 512}


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    width = high - low + 1
    assert 0 <= value < (1 << width), (value, high, low)
    return value << low


def to_unsigned(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), value
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def check_beats(beats, count):
    if len(beats) != count:
        raise ValueError('expected %d beats, got %d' % (count, len(beats)))
    for index, (data, last) in enumerate(beats):
        if not 0 <= data <= MASK64:
            raise ValueError('beat %d is not 64 bits' % index)
        if bool(last) != (index == count - 1):
            raise ValueError('tlast wrong on beat %d' % index)


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            packets.append(current)
            current = []
    if current:
        raise ValueError('stream ends inside a packet')
    return packets


# Command packets

def command(opcode, tag=0, address=0, data=0):
    word = put(opcode, 63, 56) | put(tag, 55, 48) | put(address, 47, 32) | put(data, 31, 0)
    return [(word, 1)]


def nop(tag=0):
    return command(NOP, tag)


def write(address, data, tag=0):
    return command(WRITE, tag, address, data)


def read(address, tag=0):
    return command(READ, tag, address)


def refresh(mask, tag=0):
    return command(REFRESH, tag, 0, put(mask, 15, 0))


def decode_command(beats):
    check_beats(beats, 1)
    word = beats[0][0]
    return {
        'opcode': field(word, 63, 56),
        'tag': field(word, 55, 48),
        'address': field(word, 47, 32),
        'data': field(word, 31, 0),
    }


# Response packets

def reset_notice():
    return [(put(RESET_NOTICE, 63, 56) | BLOCK_ID, 1)]


def coefficient_packet(sequence, branch, length_code, array, slot, ref_start, values):
    assert len(values) == 16
    header = (put(COEFFICIENTS, 63, 56) | put(sequence, 55, 48) | put(branch, 39, 36)
              | put(length_code, 35, 34) | put(array, 33, 33) | put(slot, 32, 32)
              | put(ref_start, 31, 0))
    beats = [(header, 0)]
    for index, (i, q) in enumerate(values):
        word = (to_unsigned(i, 32) << 32) | to_unsigned(q, 32)
        beats.append((word, int(index == 15)))
    return beats


def read_response(tag, address, value):
    word = (put(READ_RESPONSE, 63, 56) | put(tag, 55, 48) | put(address, 47, 32)
            | put(value, 31, 0))
    return [(word, 1)]


def capture_status(sequence, status, branch, length_code, array, mode, ref_start, obs_start):
    header = (put(CAPTURE_STATUS, 63, 56) | put(sequence, 55, 48) | put(status, 47, 40)
              | put(branch, 39, 36) | put(length_code, 35, 34) | put(array, 33, 33)
              | put(mode, 32, 32))
    indices = put(ref_start, 63, 32) | put(obs_start, 31, 0)
    return [(header, 0), (indices, 1)]


def error(tag, code, opcode, address):
    word = (put(ERROR, 63, 56) | put(tag, 55, 48) | put(code, 47, 40) | put(opcode, 39, 32)
            | put(address, 31, 16))
    return [(word, 1)]


def check_zero(word, high, low, name):
    if field(word, high, low):
        raise ValueError('%s: bits %d:%d must be zero' % (name, high, low))


def decode_response(beats):
    if not beats:
        raise ValueError('empty packet')
    first = beats[0][0]
    kind = field(first, 63, 56)
    if kind not in RESPONSE_NAMES:
        raise ValueError('unknown response type 0x%02x' % kind)
    name = RESPONSE_NAMES[kind]
    check_beats(beats, RESPONSE_BEATS[kind])
    packet = {'type': name}

    if kind == RESET_NOTICE:
        check_zero(first, 55, 32, name)
        packet['id'] = field(first, 31, 0)
        if packet['id'] != BLOCK_ID:
            raise ValueError('RESET_NOTICE carries 0x%08x' % packet['id'])

    elif kind == COEFFICIENTS:
        check_zero(first, 47, 40, name)
        packet.update(sequence=field(first, 55, 48), branch=field(first, 39, 36),
                      length_code=field(first, 35, 34), array=field(first, 33, 33),
                      slot=field(first, 32, 32), ref_start=field(first, 31, 0))
        packet['values'] = [(to_signed(field(word, 63, 32), 32), to_signed(field(word, 31, 0), 32))
                            for word, _ in beats[1:]]

    elif kind == READ_RESPONSE:
        packet.update(tag=field(first, 55, 48), address=field(first, 47, 32),
                      value=field(first, 31, 0))

    elif kind == CAPTURE_STATUS:
        check_zero(first, 31, 0, name)
        packet.update(sequence=field(first, 55, 48), status=field(first, 47, 40),
                      branch=field(first, 39, 36), length_code=field(first, 35, 34),
                      array=field(first, 33, 33), mode=field(first, 32, 32),
                      ref_start=field(beats[1][0], 63, 32),
                      obs_start=field(beats[1][0], 31, 0))

    else:
        check_zero(first, 15, 0, name)
        packet.update(tag=field(first, 55, 48), code=field(first, 47, 40),
                      opcode=field(first, 39, 32), address=field(first, 31, 16))

    return packet


def encode_response(packet):
    kind = packet['type']
    if kind == 'RESET_NOTICE':
        return reset_notice()
    if kind == 'COEFFICIENTS':
        return coefficient_packet(packet['sequence'], packet['branch'], packet['length_code'],
                                  packet['array'], packet['slot'], packet['ref_start'],
                                  packet['values'])
    if kind == 'READ_RESPONSE':
        return read_response(packet['tag'], packet['address'], packet['value'])
    if kind == 'CAPTURE_STATUS':
        return capture_status(packet['sequence'], packet['status'], packet['branch'],
                              packet['length_code'], packet['array'], packet['mode'],
                              packet['ref_start'], packet['obs_start'])
    if kind == 'ERROR':
        return error(packet['tag'], packet['code'], packet['opcode'], packet['address'])
    raise ValueError('unknown response %r' % kind)


# Register access outcome

def register_minimum(address):
    return DIAG_LOAD_MIN if address == REGISTER_ADDRESS['DIAG_LOAD'] else 0


def write_outcome(address, data):
    """Return (error code or 0, stored value) for a WRITE.

    Undefined bits are dropped before the range check, so a DIAG_LOAD write of
    0x20000 is taken as 0 and refused with code 4.
    """
    if address not in REGISTERS or not REGISTERS[address][1]:
        return ERROR_ADDRESS, None
    _, _, _, mask, maximum = REGISTERS[address]
    value = data & mask
    if value < register_minimum(address) or value > maximum:
        return ERROR_RANGE, None
    return 0, value


def read_outcome(address):
    if address not in REGISTERS:
        return ERROR_ADDRESS
    return 0
