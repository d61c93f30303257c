from collections import namedtuple

LINKS = 4
CHANNELS = 32
BANKS = 8
BANK_WORDS = 512
TOWERS = 8
DEPTHS = 4
PARTITIONS = 4
PARTITION_REGISTERS = 16
EF_THRESHOLDS = 6

CRC_POLYNOMIAL = 0x07
COMPRESSION = ((128, 128, 4), (1152, 192, 7))
ET_MAX = 255

STATUS_CRC = 0
STATUS_MISSING = 4
STATUS_MISMATCH = 8

LinkWords = namedtuple("LinkWords", "word0 word1 valid0 valid1", defaults=(1, 1))
Slot = namedtuple("Slot", "q f tdc")
PartitionConfig = namedtuple("PartitionConfig", "windows qmin thresholds")

ZERO_SLOT = Slot(0, 0, 0)


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc << 1) ^ (CRC_POLYNOMIAL if crc & 0x80 else 0)
        table.append(crc & 0xFF)
    return table


_CRC_TABLE = _crc_table()


def crc8(word0, word1):
    crc = 0
    message = word0.to_bytes(8, "big") + (word1 & (1 << 56) - 1).to_bytes(7, "big")
    for byte in message:
        crc = _CRC_TABLE[crc ^ byte]
    return crc


def link_words(codes, tdcs, number):
    word0 = 0
    word1 = number << 48
    for channel in range(8):
        word0 |= codes[channel] << 8 * channel
        word1 |= tdcs[channel] << 6 * channel
    return LinkWords(word0, word1 | crc8(word0, word1) << 56)


def judge(crossing):
    status = 0
    for link, words in enumerate(crossing):
        if not (words.valid0 and words.valid1):
            status |= 1 << STATUS_MISSING + link
        elif words.word1 >> 56 != crc8(words.word0, words.word1):
            status |= 1 << STATUS_CRC + link

    if not status >> STATUS_MISSING & 0xF:
        numbers = {words.word1 >> 48 & 0xFF for words in crossing}
        if len(numbers) > 1:
            status |= 1 << STATUS_MISMATCH
    return status


def lookup(tables, channel, code):
    bank, lane = divmod(channel, 4)
    word = tables[bank * BANK_WORDS + (lane << 7 | code >> 1)]
    entry = word >> 16 if code & 1 else word & 0xFFFF
    return entry & 0x3FF, entry >> 10 & 0x3F


def sources(tables, crossing):
    payload = []
    for channel in range(CHANNELS):
        link, index = divmod(channel, 8)
        code = crossing[link].word0 >> 8 * index & 0xFF
        tdc = crossing[link].word1 >> 6 * index & 0x3F
        q, f = lookup(tables, channel, code)
        payload.append(Slot(q, f, tdc))
    return payload


def partition_config(pcfg, partition, ef_thresholds=EF_THRESHOLDS):
    if not 2 <= ef_thresholds <= 6:
        raise ValueError(f"EF_THRESHOLDS must be 2 to 6, not {ef_thresholds}")
    registers = pcfg[PARTITION_REGISTERS * partition:PARTITION_REGISTERS * (partition + 1)]
    windows = [tuple(register >> shift & 0x3F for shift in (0, 8, 16, 24)) for register in registers[:DEPTHS]]
    qmin = registers[4] & 0x3FF
    thresholds = [(registers[8 + k] & 0xF, registers[8 + k] >> 8 & 0xFF) for k in range(ef_thresholds)]
    return PartitionConfig(windows, qmin, thresholds)


def compress(energy):
    et = energy
    for start, base, shift in COMPRESSION:
        if energy >= start:
            et = base + (energy - start >> shift)
    return min(et, ET_MAX)


def tower_primitive(window, config):
    before, now, after, later = window

    sums = [a.q + b.q for a, b in zip(now, after)]
    tower = sum(sums)
    if tower < sum(a.q + b.q for a, b in zip(before, now)):
        return 0
    if tower <= sum(a.q + b.q for a, b in zip(after, later)):
        return 0

    corrected = [total * (64 + slot.f) >> 6 for total, slot in zip(sums, now)]
    energy = sum(corrected)

    prompt = delayed = 0
    for slot, (plo, phi, dlo, dhi) in zip(now, config.windows):
        if slot.q >= config.qmin:
            prompt |= plo <= slot.tdc <= phi
            delayed |= dlo <= slot.tdc <= dhi

    fractions = 0
    for k, (mask, fraction) in enumerate(config.thresholds):
        masked = sum(value for depth, value in enumerate(corrected) if mask >> depth & 1)
        if masked > 0 and 256 * masked >= fraction * energy:
            fractions |= 1 << k

    return compress(energy) << 8 | delayed << 7 | prompt << 6 | fractions


def slot_history(tables, slot_map, crossings, masked=()):
    slots = []
    errors = []
    for n, crossing in enumerate(crossings):
        error = judge(crossing) != 0 or n in masked
        payload = [ZERO_SLOT] * CHANNELS if error else sources(tables, crossing)
        slots.append([payload[slot_map[slot] & 0x1F] for slot in range(CHANNELS)])
        errors.append(error)
    return slots, errors


def expected_primitives(tables, slot_map, pcfg, crossings, ef_thresholds=EF_THRESHOLDS, masked=()):
    configs = [partition_config(pcfg, partition, ef_thresholds) for partition in range(PARTITIONS)]
    slots, errors = slot_history(tables, slot_map, crossings, masked)

    # crossing -1 and earlier count as errors, so primitive 0 is always zero
    primitives = []
    for n in range(len(crossings) - 2):
        if n == 0 or any(errors[n - 1:n + 3]):
            primitives.append([0] * TOWERS)
            continue
        row = []
        for tower in range(TOWERS):
            window = [slots[m][DEPTHS * tower:DEPTHS * (tower + 1)] for m in range(n - 1, n + 3)]
            row.append(tower_primitive(window, configs[tower // 2]))
        primitives.append(row)
    return primitives


def pack_primitives(row):
    return sum(primitive << 16 * tower for tower, primitive in enumerate(row))


def pack_link(words):
    return words.valid1 << 129 | words.valid0 << 128 | words.word1 << 64 | words.word0


def unpack_link(value):
    return LinkWords(value & (1 << 64) - 1, value >> 64 & (1 << 64) - 1, value >> 128 & 1, value >> 129 & 1)


def read_hex(path):
    values = []
    with open(path) as file:
        for line in file:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_case(directory, name):
    def part(suffix):
        return read_hex(f"{directory}/{name}_{suffix}.hex")

    links = [unpack_link(value) for value in part("links")]
    crossings = [tuple(links[n:n + LINKS]) for n in range(0, len(links), LINKS)]
    return part("tables"), part("map"), part("pcfg"), crossings
