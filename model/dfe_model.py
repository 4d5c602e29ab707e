import numpy as np

FFE_TAPS = 16
FBF_TAPS = 96
SEGMENT = 832
FIELD_SEGMENTS = 313

# REGISTER ADDRESSES
CONTROL = 0x00
STEP = 0x01
CENTRE_TAP = 0x02
CENTRE_VALUE = 0x03
COMMAND = 0x04

TRAIN_EN = 1 << 4
DD_EN = 1 << 5
FFE_ADAPT = 1 << 6
FBF_ADAPT = 1 << 7
RESTART = 1 << 0
CLEAR_STATUS = 1 << 1


def wrap32(value):
    return ((int(value) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# Pre-load 010000000 read right to left. The head and tail of the sequence as
# transmitted (ATSC A/53 Part 2, Data Field Sync) are checked below.
PN511_HEAD = "00000001011111111100101010101110"
PN511_TAIL = "000001110"


def pn511():
    bits = [0, 0, 0, 0, 0, 0, 0, 1, 0]
    while len(bits) < 511:
        i = len(bits) - 9
        bits.append(bits[i + 7] ^ bits[i + 6] ^ bits[i + 4] ^ bits[i + 3] ^ bits[i + 1] ^ bits[i])
    text = "".join(str(bit) for bit in bits)
    if not (text.startswith(PN511_HEAD) and text.endswith(PN511_TAIL)):
        raise ValueError("PN511 differs from the transmitted field-sync sequence")
    return bits


PN511 = pn511()


def crc8(value, width=24):
    crc = 0xFF
    for position in range(width - 1, -1, -1):
        bit = (value >> position) & 1
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def config_payload(address, data, check=None, reserved=0):
    """40-bit idle-slot payload of one configuration word."""
    body = ((address & 0xFF) << 16) | (data & 0xFFFF)
    if check is None:
        check = crc8(body)
    return (body << 16) | ((check & 0xFF) << 8) | (reserved & 0xFF)


def default_registers(ffe_taps=FFE_TAPS):
    return {
        CONTROL: 0,
        STEP: 0xAA,
        CENTRE_TAP: 2 * (ffe_taps // 4),
        CENTRE_VALUE: 0x1000,
    }


def delay_of(centre_tap):
    return (centre_tap & 0x1E) // 2


def reference(m):
    """Training level of group symbol m, or None."""
    if m < 0:
        return None
    position = m % SEGMENT
    field_sync = (m // SEGMENT) % FIELD_SEGMENTS == 0
    if position < 4:
        return (5, -5, -5, 5)[position]
    if field_sync and position <= 514:
        return 5 if PN511[position - 4] else -5
    return None


def marker(m):
    if m < 0:
        return 0
    position = m % SEGMENT
    field_sync = (m // SEGMENT) % FIELD_SEGMENTS == 0
    return 1 if position == 0 or (field_sync and position < 4) else 0


class Settings:
    """Register values that the equalizer uses for one group."""

    def __init__(self, registers, ffe_taps=FFE_TAPS):
        control = registers[CONTROL]
        step = registers[STEP]
        self.train_en = bool(control & TRAIN_EN)
        self.dd_en = bool(control & DD_EN)
        self.ffe_adapt = bool(control & FFE_ADAPT)
        self.fbf_adapt = bool(control & FBF_ADAPT)
        self.ffe_step = step & 0xF
        self.fbf_step = (step >> 4) & 0xF
        self.centre_tap = registers[CENTRE_TAP] & 0x1E
        self.centre_value = wrap16(registers[CENTRE_VALUE])
        self.ffe_taps = ffe_taps


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def equalize(odd, even, member, settings, count, start_members=None, predecision=0):
    """Run the equalizer for group symbols 0 .. count-1.

    odd, even: int arrays [branch][symbol] of the branch word summed in that
    symbol. member: bool array [branch][symbol]. start_members: the branches
    that hold the restart coefficients at symbol 0; a branch that becomes a
    member later starts from zero. predecision: the value that the decision
    line holds for symbols before 0.
    Returns a dict of numpy arrays y, d, e, soft, sync.
    """
    taps = settings.ffe_taps
    branches = len(member)
    if start_members is None:
        start_members = [bool(member[b][0]) for b in range(branches)]
    delay = delay_of(settings.centre_tap)

    # SAMPLE LINES, INDEX 2n+taps-1 HOLDS x(2n)
    pad = taps + 2
    lines = np.zeros((branches, 2 * count + pad + 2), dtype=np.int64)
    coefficients = np.zeros((branches, taps), dtype=np.int64)
    for b in range(branches):
        if start_members[b] and settings.centre_tap < taps:
            coefficients[b, settings.centre_tap] = settings.centre_value
    feedback = np.zeros(FBF_TAPS, dtype=np.int64)
    # decision line, index n+FBF_TAPS holds d(n)
    decisions = np.full(count + FBF_TAPS + 1, predecision, dtype=np.int64)

    y_out = np.zeros(count, dtype=np.int64)
    d_out = np.zeros(count, dtype=np.int64)
    e_out = np.zeros(count, dtype=np.int64)
    soft_out = np.zeros(count, dtype=np.int64)
    sync_out = np.zeros(count, dtype=np.int64)
    errors = np.zeros(count, dtype=np.int64)
    windows = {}

    member = [list(map(bool, row)) for row in member]
    active = [False] * branches

    for n in range(count):
        # MEMBERSHIP AND JOINS
        for b in range(branches):
            if member[b][n] and not active[b]:
                if n > 0 or not start_members[b]:
                    coefficients[b, :] = 0
                    low = 2 * n + pad - 1 - taps - 4
                    lines[b, max(0, low):2 * n + pad - 1] = 0
            active[b] = member[b][n]
            if active[b]:
                lines[b, 2 * n + pad - 2] = odd[b][n]
                lines[b, 2 * n + pad - 1] = even[b][n]

        # UPDATE FROM e(n-3)
        old = n - 3
        if old >= 0 and errors[old] != 0:
            error = int(errors[old])
            if settings.ffe_adapt:
                scaled = error >> settings.ffe_step
                if scaled != 0:
                    for b, window in windows[old]:
                        # the branch must have been summed in symbols old and old + 1
                        if member[b][old + 1]:
                            signs = np.where(window < 0, 1, -1)
                            coefficients[b] = np.clip(coefficients[b] + scaled * signs, -32768, 32767)
            if settings.fbf_adapt:
                scaled = error >> settings.fbf_step
                if scaled != 0:
                    past = decisions[old:old + FBF_TAPS][::-1]
                    feedback = np.clip(feedback - scaled * past, -32768, 32767)
        windows.pop(old, None)

        # EQUALIZER OUTPUT
        total = 0
        used = []
        for b in range(branches):
            if active[b]:
                top = 2 * n + pad - 1
                window = lines[b, top - taps + 1:top + 1][::-1]
                total += int(np.dot(coefficients[b], window))
                used.append((b, window.copy()))
        past = decisions[n:n + FBF_TAPS][::-1]
        total += 32 * int(np.dot(feedback, past))
        y = wrap32(total)

        # SLICER AND TRAINING REFERENCE
        level = reference(n - delay)
        if level is not None and settings.train_en:
            decision = level
        else:
            decision = min(7, max(-7, 2 * (y >> 20) + 1))
        keep = (level is not None and settings.train_en) or (level is None and settings.dd_en)
        error = saturate(wrap32(y - decision * (1 << 19)) >> 9, 12) if keep else 0

        decisions[n + FBF_TAPS] = decision
        errors[n] = error
        windows[n] = used
        y_out[n] = y
        d_out[n] = decision
        e_out[n] = error
        soft_out[n] = saturate(wrap32(y + (1 << 15)) >> 16, 8)
        sync_out[n] = marker(n - delay)

    return {"y": y_out, "d": d_out, "e": e_out, "soft": soft_out, "sync": sync_out}
