WORD_MASK = 0xFFFFFFFF
BF_WORDS = 32
CONTROL_WORDS = 2
PAYLOAD_WORDS = 30
SAMPLES_PER_BF = 32
CARRIERS = 4
SETS_PER_BF = 8
BF_PER_HF = 256
HF_WORDS = BF_WORDS * BF_PER_HF
SAMPLE_BITS = 30
FIELD_BITS = 15
K28_5 = 0xBC
HOPS = 8
HOP_VALID = 1 << 31
TIME_MASK = (1 << 21) - 1


def to_field(value):
    if not -(1 << 14) <= value < (1 << 14):
        raise ValueError(f"sample value {value} does not fit 15 bits")
    return value & 0x7FFF


def from_field(field):
    return field - (1 << 15) if field & 0x4000 else field


def pack_payload(samples):
    """32 (I, Q) pairs in sample order n = 4 * set + carrier to the 30 payload words."""
    if len(samples) != SAMPLES_PER_BF:
        raise ValueError("a basic frame carries 32 samples")
    payload = 0
    for n, (i_value, q_value) in enumerate(samples):
        payload |= ((to_field(i_value) << FIELD_BITS) | to_field(q_value)) << (SAMPLE_BITS * n)
    return [(payload >> (32 * w)) & WORD_MASK for w in range(PAYLOAD_WORDS)]


def unpack_payload(words):
    if len(words) != PAYLOAD_WORDS:
        raise ValueError("a basic frame has 30 payload words")
    payload = 0
    for w, word in enumerate(words):
        payload |= (word & WORD_MASK) << (32 * w)
    samples = []
    for n in range(SAMPLES_PER_BF):
        sample = (payload >> (SAMPLE_BITS * n)) & ((1 << SAMPLE_BITS) - 1)
        samples.append((from_field(sample >> FIELD_BITS), from_field(sample & 0x7FFF)))
    return samples


def hop_record(delay, valid=True):
    if not 0 <= delay <= TIME_MASK:
        raise ValueError(f"hop delay {delay} does not fit 13.8")
    return (HOP_VALID if valid else 0) | delay


def decode_hop_record(word):
    return bool(word & HOP_VALID), word & TIME_MASK


def hop_summary(records):
    """Hop count and accumulated delay of the eight records of one hyperframe."""
    count = 0
    total = 0
    for word in records:
        valid, delay = decode_hop_record(word)
        if not valid:
            break
        count += 1
        total += delay
    return count, total


def basic_frame(bf, samples, hop_records=(), control=(0, 0)):
    """One basic frame as (word, k flags) pairs; bf is the number within the hyperframe."""
    word0, word1 = control
    k0 = 0
    if bf == 0:
        word0 = (word0 & ~0xFF) | K28_5
        k0 = 0x1
    if 1 <= bf <= HOPS:
        records = list(hop_records) + [0] * HOPS
        word1 = records[bf - 1]
    words = [(word0 & WORD_MASK, k0), (word1 & WORD_MASK, 0)]
    words += [(word, 0) for word in pack_payload(samples)]
    return words


def hyperframe(sample_source, hop_records=(), hf_index=0):
    """Words of one hyperframe; sample_source(q) gives the 4 (I, Q) pairs of sample set q."""
    words = []
    for bf in range(BF_PER_HF):
        samples = []
        for s in range(SETS_PER_BF):
            samples.extend(sample_source(hf_index * BF_PER_HF * SETS_PER_BF + bf * SETS_PER_BF + s))
        words.extend(basic_frame(bf, samples, hop_records))
    return words


def misalign(words, lane, fill_byte=0):
    """Raw link words in which every aligned word starts at byte lane `lane`."""
    stream = [fill_byte] * lane
    flags = [0] * lane
    for word, k in words:
        for byte in range(4):
            stream.append((word >> (8 * byte)) & 0xFF)
            flags.append((k >> byte) & 1)
    while len(stream) % 4:
        stream.append(fill_byte)
        flags.append(0)
    raw = []
    for start in range(0, len(stream), 4):
        word = sum(stream[start + b] << (8 * b) for b in range(4))
        k = sum(flags[start + b] << b for b in range(4))
        raw.append((word, k))
    return raw


def align(raw, lane):
    """Inverse of misalign(): aligned words from raw words and the K28.5 lane."""
    stream = []
    flags = []
    for word, k in raw:
        for byte in range(4):
            stream.append((word >> (8 * byte)) & 0xFF)
            flags.append((k >> byte) & 1)
    stream = stream[lane:]
    flags = flags[lane:]
    aligned = []
    for start in range(0, len(stream) - 3, 4):
        aligned.append((sum(stream[start + b] << (8 * b) for b in range(4)),
                        sum(flags[start + b] << b for b in range(4))))
    return aligned


def find_marker(raw):
    """(word index, lane) of the first K28.5 with its K flag in a raw word stream."""
    for index, (word, k) in enumerate(raw):
        for lane in range(4):
            if (k >> lane) & 1 and ((word >> (8 * lane)) & 0xFF) == K28_5:
                return index, lane
    return None
