"""Bit-exact reference model of csid."""

import math

ROWS = 8
ACC_MIN = -(1 << 23)
ACC_MAX = (1 << 23) - 1
INT8 = (-128, 127)
INT16 = (-32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# arithmetic

def dequantize(indices, codebook):
    return [signed(codebook[index & 15], 8) for index in indices]


def product(a, b, unsigned_row):
    row = a & 0xFF if unsigned_row else signed(a, 8)
    return row * signed(b, 8)


def saturate(value, low, high):
    return min(high, max(low, value))


def accumulate(products):
    total = 0
    for value in products:
        total = saturate(total + value, ACC_MIN, ACC_MAX)
    return total


def requantize_detail(acc, multiplier, shift, out16, relu):
    """Return (value, saturated, tie) for one output."""
    y = acc * (multiplier & 0xFFFF)
    shift &= 31
    tie = False
    if shift == 0:
        q = y
    else:
        q = y >> shift
        remainder = y - (q << shift)
        half = 1 << (shift - 1)
        tie = remainder == half
        if remainder > half or (tie and q & 1):
            q += 1
    low, high = INT16 if out16 else INT8
    value = saturate(q, low, high)
    saturated = value != q
    if relu and value < 0:
        value = 0
    return value, saturated, tie


def requantize(acc, multiplier, shift, out16, relu):
    return requantize_detail(acc, multiplier, shift, out16, relu)[0]


# softmax

def exp2_table():
    table = [math.floor(32768 * 2 ** (-i / 32) + 0.5) for i in range(32)]
    return table + [16384]


EXP2 = exp2_table()


def softmax_exponent(difference, multiplier):
    a = difference * multiplier
    whole = a >> 12
    fraction = a & 4095
    i = fraction >> 7
    r = fraction & 127
    v = EXP2[i] - (((EXP2[i] - EXP2[i + 1]) * r) >> 7)
    if whole >= 16:
        return 0
    return v >> whole


def softmax_row(scores, multiplier):
    values = [signed(score, 8) for score in scores]
    top = max(values)
    exponents = [softmax_exponent(top - value, multiplier & 0xFFFF) for value in values]
    total = sum(exponents)
    reciprocal = ((1 << 31) - 1) // total
    return [min(255, (e * reciprocal + (1 << 22)) >> 23) for e in exponents]


# layer descriptor

MATMUL = 0
CONV3 = 1
SOFTMAX = 2

LOW_IGNORED = (0x7F << 9) | (1 << 23) | (1 << 31)
LOW_IGNORED_PRODUCT = LOW_IGNORED | (0x7F << 57)
HIGH_IGNORED = (0x3F << 10) | (0x3 << 26) | (0x3F << 42) | (0x3F << 58)


class Tensor:
    def __init__(self, base=0, mode=0, phase=0):
        self.base = base
        self.mode = mode
        self.phase = phase

    def __repr__(self):
        return f"Tensor(base={self.base}, mode={self.mode}, phase={self.phase})"

    def encode(self):
        return (self.base & 0xFF) | (self.mode & 1) << 8 | (self.phase & 1) << 9

    @classmethod
    def decode(cls, field):
        return cls(field & 0xFF, field >> 8 & 1, field >> 9 & 1)


class Descriptor:
    def __init__(self, operation, rows, columns, reduction=0, input_channels=0,
                 row_from_weights=False, column_from_activations=False,
                 row_unsigned=False, relu=False, out16=False, scale_by_row=False,
                 source_pair=0, scale_base=0, exponent_multiplier=0, weight_base=0,
                 row_tensor=None, column_tensor=None, destination=None):
        self.operation = operation
        self.rows = rows
        self.columns = columns
        self.reduction = reduction
        self.input_channels = input_channels
        self.row_from_weights = row_from_weights
        self.column_from_activations = column_from_activations
        self.row_unsigned = row_unsigned
        self.relu = relu
        self.out16 = out16
        self.scale_by_row = scale_by_row
        self.source_pair = source_pair
        self.scale_base = scale_base
        self.exponent_multiplier = exponent_multiplier
        self.weight_base = weight_base
        self.row_tensor = row_tensor or Tensor()
        self.column_tensor = column_tensor or Tensor()
        self.destination = destination or Tensor()

    def encode(self):
        low = self.operation & 3
        low |= int(self.row_from_weights) << 2
        low |= int(self.column_from_activations) << 3
        low |= int(self.row_unsigned) << 4
        low |= int(self.relu) << 5
        low |= int(self.out16) << 6
        low |= int(self.scale_by_row) << 7
        low |= (self.source_pair & 1) << 8
        low |= (self.rows & 0x7F) << 16
        low |= (self.columns & 0x7F) << 24
        low |= (self.reduction & 0xFF) << 32
        low |= (self.input_channels & 0xFF) << 40
        if self.operation == SOFTMAX:
            low |= (self.exponent_multiplier & 0xFFFF) << 48
        else:
            low |= (self.scale_base & 0x1FF) << 48
        high = self.weight_base & 0x3FF
        high |= self.row_tensor.encode() << 16
        high |= self.column_tensor.encode() << 32
        high |= self.destination.encode() << 48
        return low, high

    @classmethod
    def decode(cls, low, high):
        operation = low & 3
        return cls(
            operation=operation,
            row_from_weights=bool(low >> 2 & 1),
            column_from_activations=bool(low >> 3 & 1),
            row_unsigned=bool(low >> 4 & 1),
            relu=bool(low >> 5 & 1),
            out16=bool(low >> 6 & 1),
            scale_by_row=bool(low >> 7 & 1),
            source_pair=low >> 8 & 1,
            rows=low >> 16 & 0x7F,
            columns=low >> 24 & 0x7F,
            reduction=low >> 32 & 0xFF,
            input_channels=low >> 40 & 0xFF,
            scale_base=low >> 48 & 0x1FF,
            exponent_multiplier=low >> 48 & 0xFFFF,
            weight_base=high & 0x3FF,
            row_tensor=Tensor.decode(high >> 16 & 0x3FF),
            column_tensor=Tensor.decode(high >> 32 & 0x3FF),
            destination=Tensor.decode(high >> 48 & 0x3FF))

    def ignored_bits(self):
        low = LOW_IGNORED if self.operation == SOFTMAX else LOW_IGNORED_PRODUCT
        return low, HIGH_IGNORED


# memories

class ReadError(Exception):
    pass


class ActivationBanks:
    """A0 to A3, 256 words each; strict mode refuses reads of words not written since clear_writers."""

    def __init__(self, strict=False):
        self.words = [[0] * 256 for _ in range(4)]
        self.writer = [[None] * 256 for _ in range(4)]
        self.strict = strict
        self.layer = None

    def clear_writers(self):
        self.writer = [[None] * 256 for _ in range(4)]

    def read(self, bank, address):
        if self.strict and self.writer[bank][address] is None:
            raise ReadError(f"layer {self.layer} reads A{bank}[{address}] before any write")
        return self.words[bank][address]

    def write(self, bank, address, word):
        self.words[bank][address] = word & 0xFFFF_FFFF_FFFF_FFFF
        self.writer[bank][address] = self.layer


def weight_banks(words):
    banks = [[0] * 256 for _ in range(4)]
    for index, word in enumerate(words):
        banks[index % 4][index // 4] = word
    return banks


def weight_byte(banks, byte_address):
    byte_address &= 8 * 1024 - 1
    word = byte_address // 8
    return banks[word % 4][word // 4] >> (8 * (byte_address % 8)) & 0xFF


def place(tensor, pair, line, block, blocks):
    """Bank (0 to 3) and address of word (line, block) of a tensor."""
    if tensor.mode:
        side = tensor.phase
        address = tensor.base + line * blocks + block
    else:
        side = (block & 1) ^ tensor.phase
        address = tensor.base + line
    return 2 * pair + side, address & 0xFF


def lane(word, index):
    return word >> (8 * index) & 0xFF


def pack(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


# layers

class LayerStatistics:
    def __init__(self):
        self.outputs = 0
        self.saturated = 0
        self.ties = 0
        self.largest_acc = 0

    def add(self, acc, saturated, tie):
        self.outputs += 1
        self.saturated += saturated
        self.ties += tie and not saturated
        self.largest_acc = max(self.largest_acc, abs(acc))


def layer_operands(descriptor, banks, weights):
    """Row operand A[m][k] and column operand B[k][n] as signed integers."""
    layer = descriptor
    pair = layer.source_pair
    row_blocks = layer.rows // ROWS
    column_blocks = (layer.columns + ROWS - 1) // ROWS

    def row_byte(m, k):
        if layer.operation == CONV3:
            tap, channel = divmod(k, layer.input_channels)
            position = m + tap - 1
            if position < 0 or position >= layer.rows:
                return 0
            bank, address = place(layer.row_tensor, pair, channel, position // ROWS, row_blocks)
            return lane(banks.read(bank, address), position % ROWS)
        if layer.row_from_weights:
            return weight_byte(weights, 8 * layer.weight_base + k * layer.rows + m)
        bank, address = place(layer.row_tensor, pair, k, m // ROWS, row_blocks)
        return lane(banks.read(bank, address), m % ROWS)

    def column_byte(k, n):
        if layer.column_from_activations:
            bank, address = place(layer.column_tensor, pair, k, n // ROWS, column_blocks)
            return lane(banks.read(bank, address), n % ROWS)
        return weight_byte(weights, 8 * layer.weight_base + k * layer.columns + n)

    rows = [[row_byte(m, k) for k in range(layer.reduction)] for m in range(layer.rows)]
    columns = [[column_byte(k, n) for n in range(layer.columns)] for k in range(layer.reduction)]
    return rows, columns


def layer_accumulators(descriptor, banks, weights):
    layer = descriptor
    rows, columns = layer_operands(layer, banks, weights)
    result = []
    for m in range(layer.rows):
        line = []
        for n in range(layer.columns):
            line.append(accumulate(product(rows[m][k], columns[k][n], layer.row_unsigned)
                                   for k in range(layer.reduction)))
        result.append(line)
    return result


def write_result(descriptor, banks, values):
    """Write values[m][n] to the destination tensor of the other pair."""
    layer = descriptor
    pair = 1 - layer.source_pair
    blocks = layer.rows // ROWS
    if layer.out16 and layer.destination.mode != 1:
        raise ValueError("an int16 result needs a single-bank destination")
    for n in range(layer.columns):
        for block in range(blocks):
            lanes = [values[block * ROWS + r][n] for r in range(ROWS)]
            bank, address = place(layer.destination, pair, n, block, blocks)
            banks.write(bank, address, pack(lanes))
            if layer.out16:
                banks.write(bank ^ 1, address, pack([value >> 8 for value in lanes]))


def run_softmax(descriptor, banks):
    layer = descriptor
    blocks = layer.rows // ROWS
    probabilities = [[0] * layer.columns for _ in range(layer.rows)]
    for q in range(layer.rows):
        scores = []
        for key in range(layer.columns):
            bank, address = place(layer.row_tensor, layer.source_pair, key, q // ROWS, blocks)
            scores.append(lane(banks.read(bank, address), q % ROWS))
        probabilities[q] = softmax_row(scores, layer.exponent_multiplier)
    target = Descriptor(SOFTMAX, layer.rows, layer.columns, source_pair=layer.source_pair,
                        destination=layer.destination)
    write_result(target, banks, probabilities)


def run_layer(descriptor, banks, weights, scales, statistics=None):
    """Execute one descriptor on the activation banks; weights are the four weight banks."""
    layer = descriptor
    if layer.operation == SOFTMAX:
        run_softmax(layer, banks)
        return
    if layer.rows % ROWS or not 0 < layer.rows <= 64 or not 0 < layer.columns <= 64:
        raise ValueError(f"layer shape {layer.rows} x {layer.columns} out of range")
    accumulators = layer_accumulators(layer, banks, weights)
    values = []
    for m in range(layer.rows):
        line = []
        for n in range(layer.columns):
            index = layer.scale_base + (m if layer.scale_by_row else n)
            multiplier, shift = scales[index]
            value, saturated, tie = requantize_detail(accumulators[m][n], multiplier, shift,
                                                      layer.out16, layer.relu)
            if statistics is not None:
                statistics.add(accumulators[m][n], saturated, tie)
            line.append(value)
        values.append(line)
    write_result(layer, banks, values)


# network

POSITIONS = 16
LATENT_CHANNELS = 4
SUBBANDS = 13
HEAD_CHANNELS = 52
PAYLOAD_BEATS = SUBBANDS * POSITIONS


class Model:
    def __init__(self, group, codebook, descriptors, scales, weights):
        self.group = group
        self.codebook = list(codebook)
        self.descriptors = list(descriptors)
        self.scales = list(scales)
        self.weights = list(weights)


def write_latent(banks, latent):
    """Latent element e is position e/4, channel e%4; channel ch of block b goes to A(b) address ch."""
    for block in range(2):
        for channel in range(LATENT_CHANNELS):
            lanes = [latent[4 * (ROWS * block + r) + channel] for r in range(ROWS)]
            banks.write(block, channel, pack(lanes))


def read_result(descriptor, banks):
    """The int16 matrix H[p][n] of the last layer."""
    layer = descriptor
    pair = 1 - layer.source_pair
    blocks = layer.rows // ROWS
    result = [[0] * layer.columns for _ in range(layer.rows)]
    for n in range(layer.columns):
        for block in range(blocks):
            bank, address = place(layer.destination, pair, n, block, blocks)
            low = banks.read(bank, address)
            high = banks.read(bank ^ 1, address)
            for r in range(ROWS):
                result[block * ROWS + r][n] = signed(lane(high, r) << 8 | lane(low, r), 16)
    return result


def run_network(model, latent, banks=None, statistics=None):
    """Run every layer on one latent; returns H and the banks."""
    if banks is None:
        banks = ActivationBanks()
    weights = weight_banks(model.weights)
    banks.clear_writers()
    banks.layer = "latent"
    write_latent(banks, latent)
    for index, descriptor in enumerate(model.descriptors):
        banks.layer = index
        layer_statistics = None
        if statistics is not None:
            layer_statistics = statistics.setdefault(index, LayerStatistics())
        run_layer(descriptor, banks, weights, model.scales, layer_statistics)
    banks.layer = "formatter"
    return read_result(model.descriptors[-1], banks), banks


# frames

OK = 0x00
NO_MODEL = 0x01
WRONG_GROUP = 0x02
FRAMING = 0x03

MAX_LAYERS = 16
MAX_SCALES = 288
MAX_WEIGHT_WORDS = 1024
MODEL_HEADER_IGNORED = (0x7 << 13) | (0x7F << 25) | (((1 << 21) - 1) << 43)
SCALE_IGNORED = (((1 << 11) - 1) << 21) | (((1 << 11) - 1) << 53)
REPORT_HEADER_IGNORED = ((1 << 40) - 1) << 24


def noise_bits(mask, noise):
    return noise.getrandbits(64) & mask if noise is not None else 0


def model_frame(model, noise=None):
    """Beats (last, data) of a model frame; noise (a random.Random) fills the ignored bits."""
    weights = model.weights
    header = (model.group & 0xFF) | len(model.descriptors) << 8
    header |= len(model.scales) << 16 | len(weights) << 32
    beats = [header | noise_bits(MODEL_HEADER_IGNORED, noise)]
    beats.append(pack(model.codebook[:8]))
    beats.append(pack(model.codebook[8:]))
    for descriptor in model.descriptors:
        low, high = descriptor.encode()
        low_mask, high_mask = descriptor.ignored_bits()
        beats.append(low | noise_bits(low_mask, noise))
        beats.append(high | noise_bits(high_mask, noise))
    for index in range(0, len(model.scales), 2):
        pairs = model.scales[index:index + 2]
        word = 0
        for half, (multiplier, shift) in enumerate(pairs):
            word |= ((multiplier & 0xFFFF) | (shift & 31) << 16) << (32 * half)
        mask = SCALE_IGNORED if len(pairs) == 2 else SCALE_IGNORED | (((1 << 32) - 1) << 32)
        beats.append(word | noise_bits(mask, noise))
    beats.extend(weights)
    return [(index == len(beats) - 1, word) for index, word in enumerate(beats)]


def report_frame(group, tag, indices, noise=None):
    """Beats (last, data) of a well-framed report of 64 indices."""
    beats = [(group & 0xFF) | (tag & 0xFFFF) << 8 | noise_bits(REPORT_HEADER_IGNORED, noise)]
    for beat in range(4):
        word = 0
        for j in range(16):
            word |= (indices[16 * beat + j] & 15) << (4 * j)
        beats.append(word)
    return [(index == 4, word) for index, word in enumerate(beats)]


def report_indices(beats):
    indices = []
    for _, word in beats[1:5]:
        indices.extend(word >> (4 * j) & 15 for j in range(16))
    return indices


def header_beat(group, tag, status):
    return (group & 0xFF) | (tag & 0xFFFF) << 8 | (status & 0xFF) << 24


def payload_beats(result):
    beats = []
    for i in range(PAYLOAD_BEATS):
        subband, position = divmod(i, POSITIONS)
        word = 0
        for part in range(4):
            word |= (result[position][4 * subband + part] & 0xFFFF) << (16 * part)
        beats.append(word)
    return beats


def parse_model(beats):
    """Decode a model frame as the loader does; returns the Model, or None when it stays invalid."""
    if not beats:
        return None
    header = beats[0][1]
    group = header & 0xFF
    layers = header >> 8 & 0x1F
    scale_count = header >> 16 & 0x1FF
    weight_count = header >> 32 & 0x7FF
    if not 1 <= layers <= MAX_LAYERS or scale_count > MAX_SCALES or weight_count > MAX_WEIGHT_WORDS:
        return None
    scale_beats = (scale_count + 1) // 2
    length = 3 + 2 * layers + scale_beats + weight_count
    if len(beats) != length or not beats[-1][0]:
        return None
    words = [word for _, word in beats]
    codebook = [lane(words[1 + index // 8], index % 8) for index in range(16)]
    descriptors = [Descriptor.decode(words[3 + 2 * i], words[4 + 2 * i]) for i in range(layers)]
    start = 3 + 2 * layers
    scales = []
    for index in range(scale_count):
        entry = words[start + index // 2] >> (32 * (index % 2))
        scales.append((entry & 0xFFFF, entry >> 16 & 31))
    weights = words[start + scale_beats:]
    return Model(group, codebook, descriptors, scales, weights)


def split_frames(beats):
    frames = [[]]
    for beat in beats:
        frames[-1].append(beat)
        if beat[0]:
            frames.append([])
    return [frame for frame in frames if frame]


class Block:
    """Answers of csid to frames in the order in which their headers were accepted."""

    def __init__(self, strict=False):
        self.model = None
        self.banks = ActivationBanks(strict)
        self.statistics = None

    def load(self, beats):
        self.model = parse_model(beats)

    def answer(self, beats):
        header = beats[0][1]
        group = header & 0xFF
        tag = header >> 8 & 0xFFFF
        if self.model is None:
            status = NO_MODEL
        elif group != self.model.group:
            status = WRONG_GROUP
        elif len(beats) != 5:
            status = FRAMING
        else:
            status = OK
        if status != OK:
            return [(True, header_beat(group, tag, status))]
        latent = dequantize(report_indices(beats), self.model.codebook)
        result, _ = run_network(self.model, latent, self.banks, self.statistics)
        payload = payload_beats(result)
        beats = [header_beat(group, tag, OK)] + payload
        return [(index == len(beats) - 1, word) for index, word in enumerate(beats)]


def answer_frame(report, model_state):
    """Expected eig beats for one report frame (beats) with the given model (or None)."""
    block = Block()
    block.model = model_state
    return block.answer(report)


# case files

def write_stream(path, beats, comment):
    with open(path, "w") as stream:
        stream.write(f"// {comment}\n")
        for last, word in beats:
            stream.write(f"{int(last):x}{word:016x}\n")
        stream.write(f"2{0:016x}\n")


def read_stream(path):
    """Beats of a stream file up to its end marker; raises ValueError on a malformed line."""
    beats = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.split("//")[0].strip()
            if not text:
                continue
            if len(text) != 17 or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError(f"{path}:{number}: not a 17-digit beat")
            flags = int(text[0], 16)
            if flags & 2:
                return beats
            beats.append((bool(flags & 1), int(text[1:], 16)))
    raise ValueError(f"{path}: no end marker")


def check_case(directory):
    """Recompute eig.hex of a case from its wld.hex and rpt.hex; returns a list of mismatches."""
    import os
    block = Block(strict=True)
    model_path = os.path.join(directory, "wld.hex")
    if os.path.exists(model_path):
        block.load(read_stream(model_path))
    expected = []
    for frame in split_frames(read_stream(os.path.join(directory, "rpt.hex"))):
        expected.extend(block.answer(frame))
    actual = read_stream(os.path.join(directory, "eig.hex"))
    problems = []
    if len(actual) != len(expected):
        problems.append(f"{directory}: {len(actual)} eig beats, expected {len(expected)}")
    for index, (want, have) in enumerate(zip(expected, actual)):
        if want != have:
            problems.append(f"{directory}: eig beat {index} is {int(have[0])}:{have[1]:016x},"
                            f" expected {int(want[0])}:{want[1]:016x}")
    return problems
