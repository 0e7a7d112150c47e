# Conure-NSU reference model: what the unit does at its ports, streams without resets

import math
from collections import namedtuple

# packet types and lengths
TILE = 1
CONFIG = 2
TILE_BEATS = 769
CONFIG_FIXED_BEATS = 3
NET_WORDS = 58

# tile and network sizes
NETWORKS = 4
PIXELS = 1024
QUADS = 256
FEATURES = 12
INPUTS = 16
NEURONS = (16, 16, 4)
BURSTS = 16
BURST_BEATS = 16

SHIFT_BASE = 8
BIAS_WORD = 48
SCALE_WORD = 57

# write responses
OKAY = 0
SLVERR = 2

# status record error bits
ERROR_LENGTH = 0
ERROR_NOT_LOADED = 1
ERROR_ALIGN = 2
ERROR_RESPONSE = 3
ERROR_SATURATION = 4


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def noise_bits(noise, width):
    if noise is None:
        return 0
    return noise.getrandbits(width)


# network words

class Network:
    def __init__(self, weights, biases, scales, shifts):
        # weights[layer][neuron][input], biases in word order (layer 0 first)
        self.weights = weights
        self.biases = biases
        self.scales = scales
        self.shifts = shifts

    def bias(self, layer, neuron):
        return self.biases[16 * layer + neuron]

    def words(self, noise=None):
        words = []
        for layer in range(3):
            for column in range(INPUTS):
                word = 0
                for neuron in range(16):
                    if neuron < NEURONS[layer]:
                        byte = self.weights[layer][neuron][column] & 0xFF
                    else:
                        byte = noise_bits(noise, 8)
                    word |= byte << (8 * neuron)
                words.append(word)

        for group in range(9):
            word = 0
            for slot in range(4):
                value = self.biases[4 * group + slot] & 0xFFFFF
                value |= noise_bits(noise, 12) << 20
                word |= value << (32 * slot)
            words.append(word)

        word = 0
        for slot in range(4):
            if slot < 3:
                value = self.scales[slot] | self.shifts[slot] << 16
                value |= noise_bits(noise, 11) << 21
            else:
                value = noise_bits(noise, 32)
            word |= value << (32 * slot)
        words.append(word)
        return words

    @classmethod
    def from_words(cls, words):
        assert len(words) == NET_WORDS
        weights = []
        for layer in range(3):
            rows = []
            for neuron in range(NEURONS[layer]):
                row = [signed(bits(words[16 * layer + column], 8 * neuron, 8), 8) for column in range(INPUTS)]
                rows.append(row)
            weights.append(rows)

        biases = []
        for group in range(9):
            for slot in range(4):
                biases.append(signed(bits(words[BIAS_WORD + group], 32 * slot, 20), 20))

        scales = [bits(words[SCALE_WORD], 32 * layer, 16) for layer in range(3)]
        shifts = [bits(words[SCALE_WORD], 32 * layer + 16, 5) for layer in range(3)]
        return cls(weights, biases, scales, shifts)

    def __eq__(self, other):
        return (self.weights, self.biases, self.scales, self.shifts) == \
            (other.weights, other.biases, other.scales, other.shifts)


# function

def view_term(a, b, c, x, y):
    return clamp((a * x + b * y + c) >> 8, -128, 127)


def pixel_position(tile_x, tile_y, pixel):
    quad, position = divmod(pixel, 4)
    x = 32 * tile_x + 2 * (quad % 16) + position % 2
    y = 32 * tile_y + 2 * (quad // 16) + position // 2
    return x, y


def pixel_inputs(features, view, tile_x, tile_y, pixel):
    x, y = pixel_position(tile_x, tile_y, pixel)
    return list(features) + [view_term(a, b, c, x, y) for a, b, c in view]


def requantize(acc, scale, shift, layer, half_even=False):
    # returns the layer output and whether a layer-2 result was clamped
    product = acc * scale
    assert -(1 << 39) <= product < (1 << 39)
    distance = SHIFT_BASE + shift
    kept = product >> distance
    guard = (product >> (distance - 1)) & 1
    if half_even:
        sticky = (product & ((1 << (distance - 1)) - 1)) != 0
        result = kept + (guard & (sticky | (kept & 1)))
    else:
        result = kept + guard
    if layer < 2:
        return clamp(result, 0, 127), False
    return clamp(result, -128, 127), not -128 <= result <= 127


def run_layer(network, layer, inputs, half_even=False):
    outputs = []
    saturated = False
    for neuron in range(NEURONS[layer]):
        weights = network.weights[layer][neuron]
        acc = network.bias(layer, neuron) + sum(x * w for x, w in zip(inputs, weights))
        assert -(1 << 23) <= acc < (1 << 23)
        value, clamped = requantize(acc, network.scales[layer], network.shifts[layer], layer, half_even)
        outputs.append(value)
        saturated = saturated or clamped
    return outputs, saturated


def run_pixel(network, inputs, half_even=False):
    # layer-2 results y_0 to y_3 and the saturation condition
    hidden, _ = run_layer(network, 0, inputs, half_even)
    hidden, _ = run_layer(network, 1, hidden, half_even)
    return run_layer(network, 2, hidden, half_even)


SIGMOID = [math.floor(255 / (1 + math.exp(-y / 16)) + 0.5) for y in range(-128, 128)]


def sigmoid(y):
    return SIGMOID[y + 128]


def pack_quad(channels):
    # channels[position][channel], RGBA of position k in bytes 4k to 4k+3
    word = 0
    for position in range(4):
        for channel in range(4):
            word |= channels[position][channel] << (8 * (4 * position + channel))
    return word


TileResult = namedtuple('TileResult', 'words results saturated')


def compute_tile(network, features, view, tile_x, tile_y, half_even=False):
    # 256 quad words in quad order, per-pixel layer-2 results, tile saturation
    results = []
    saturated = False
    for pixel in range(PIXELS):
        inputs = pixel_inputs(features[pixel], view, tile_x, tile_y, pixel)
        outputs, clamped = run_pixel(network, inputs, half_even)
        results.append(outputs)
        saturated = saturated or clamped
    words = []
    for quad in range(QUADS):
        channels = [[sigmoid(y) for y in results[4 * quad + position]] for position in range(4)]
        words.append(pack_quad(channels))
    return TileResult(words, results, saturated)


# packet builders

def tile_header(network, tile_x, tile_y, out_addr, stat_addr, kind=TILE, noise=None):
    assert 0 <= network < 4 and 0 <= tile_x < 128 and 0 <= tile_y < 128
    assert 0 <= out_addr < (1 << 40) and 0 <= stat_addr < (1 << 36)
    word = kind | network << 4 | tile_x << 8 | tile_y << 16 | out_addr << 24 | stat_addr << 64
    word |= noise_bits(noise, 2) << 6
    word |= noise_bits(noise, 1) << 15
    word |= noise_bits(noise, 1) << 23
    word |= noise_bits(noise, 28) << 100
    return word


def feature_beats(features):
    data = bytes(value & 0xFF for pixel in features for value in pixel)
    assert len(data) == 16 * (TILE_BEATS - 1)
    return [int.from_bytes(data[16 * beat:16 * beat + 16], 'little') for beat in range(TILE_BEATS - 1)]


def beats_features(beats):
    data = b''.join(beat.to_bytes(16, 'little') for beat in beats)
    return [[signed(byte, 8) for byte in data[FEATURES * pixel:FEATURES * pixel + FEATURES]]
            for pixel in range(PIXELS)]


def tile_packet(network, tile_x, tile_y, out_addr, stat_addr, features, noise=None):
    header = tile_header(network, tile_x, tile_y, out_addr, stat_addr, noise=noise)
    return [header] + feature_beats(features)


def view_slot(a, b, c, noise=None):
    assert -(1 << 15) <= a < (1 << 15) and -(1 << 15) <= b < (1 << 15) and -(1 << 23) <= c < (1 << 23)
    return (a & 0xFFFF) | (b & 0xFFFF) << 16 | (c & 0xFFFFFF) << 32 | noise_bits(noise, 8) << 56


def config_packet(view, networks, noise=None):
    # networks: {index: Network}; the mask follows from the keys
    mask = 0
    for index in networks:
        mask |= 1 << index
    header = CONFIG | noise_bits(noise, 4) << 4 | mask << 8 | noise_bits(noise, 116) << 12
    slots = [view_slot(a, b, c, noise) for a, b, c in view]
    packet = [header, slots[0] | slots[1] << 64, slots[2] | slots[3] << 64]
    for index in sorted(networks):
        packet += networks[index].words(noise)
    return packet


def config_length(mask):
    return CONFIG_FIXED_BEATS + NET_WORDS * bin(mask & 0xF).count('1')


# malformed variants

def truncated(packet, length):
    assert 0 < length < len(packet)
    return packet[:length]


def lengthened(packet, extra, noise=None):
    return packet + [noise_bits(noise, 128) for _ in range(extra)]


def unknown_packet(kind, length, noise=None):
    assert kind not in (TILE, CONFIG)
    return [kind | noise_bits(noise, 124) << 4] + [noise_bits(noise, 128) for _ in range(length - 1)]


def stream(packets):
    beats = []
    for packet in packets:
        for index, word in enumerate(packet):
            beats.append((word, index == len(packet) - 1))
    return beats


# stream-level behaviour

class Tile:
    def __init__(self, sequence, header, weight_set):
        self.sequence = sequence
        self.header = header
        self.network = bits(header, 4, 2)
        self.tile_x = bits(header, 8, 7)
        self.tile_y = bits(header, 16, 7)
        self.out_addr = bits(header, 24, 40)
        self.stat_addr = bits(header, 64, 36)
        self.weight_set = weight_set
        self.errors = 0
        self.words = None
        self.results = None
        self.saturated = False


Write = namedtuple('Write', 'address data')


class Unit:
    def __init__(self, half_even=False, saturation_flag=False):
        self.half_even = half_even
        self.saturation_flag = saturation_flag
        self.current = 0
        self.switch = False
        self.loaded = [[False] * NETWORKS for _ in range(2)]
        self.networks = [[None] * NETWORKS for _ in range(2)]
        self.view = [(0, 0, 0)] * 4
        self.sequence = 0
        self.tiles = []

    def target(self):
        return 1 - self.current

    def run(self, beats):
        packet = []
        for word, last in beats:
            packet.append(word)
            if last:
                self.packet(packet, True)
                packet = []
        if packet:
            self.packet(packet, False)
        return self.tiles

    def packet(self, words, complete):
        kind = bits(words[0], 0, 4)
        if kind == CONFIG:
            self.configuration(words, complete)
        elif kind == TILE:
            self.tile(words, complete)

    def configuration(self, words, complete):
        target = self.target()
        mask = bits(words[0], 8, 4)

        # header
        self.loaded[target] = [False] * NETWORKS
        self.switch = True
        if not complete or len(words) != config_length(mask):
            return

        # correct tlast
        view = []
        for slot in range(4):
            value = bits(words[1 + slot // 2], 64 * (slot % 2), 64)
            view.append((signed(value, 16), signed(value >> 16, 16), signed(value >> 32, 24)))
        self.view = view
        start = CONFIG_FIXED_BEATS
        for index in range(NETWORKS):
            if mask >> index & 1:
                self.networks[target][index] = Network.from_words(words[start:start + NET_WORDS])
                self.loaded[target][index] = True
                start += NET_WORDS

    def tile(self, words, complete):
        if self.switch:
            self.current = self.target()
            self.switch = False
        tile = Tile(self.sequence, words[0], self.current)
        self.sequence = (self.sequence + 1) % (1 << 16)
        if not complete:
            return

        # parser checks
        if len(words) != TILE_BEATS:
            tile.errors |= 1 << ERROR_LENGTH
        if not self.loaded[tile.weight_set][tile.network]:
            tile.errors |= 1 << ERROR_NOT_LOADED
        if tile.out_addr & 0xFFF:
            tile.errors |= 1 << ERROR_ALIGN

        # Computing here in stream order is exact, because a configuration waits at its
        # header for any tile that still reads its target set.
        if tile.errors == 0:
            features = beats_features(words[1:])
            network = self.networks[tile.weight_set][tile.network]
            result = compute_tile(network, features, self.view, tile.tile_x, tile.tile_y, self.half_even)
            tile.words = result.words
            tile.results = result.results
            tile.saturated = result.saturated
        self.tiles.append(tile)

    def saturation(self):
        return [tile.saturated for tile in self.tiles]

    def writes(self, responses=()):
        # responses: bresp of each tile burst in issue order, OKAY past the end
        writes = []
        burst = 0
        for tile in self.tiles:
            response_error = False
            if tile.words is not None:
                for index in range(BURSTS):
                    data = tile.words[BURST_BEATS * index:BURST_BEATS * (index + 1)]
                    writes.append(Write(tile.out_addr + 256 * index, data))
                    if burst < len(responses) and responses[burst] != OKAY:
                        response_error = True
                    burst += 1
            writes.append(Write(tile.stat_addr << 4, [self.record(tile, response_error)]))
        return writes

    def record(self, tile, response_error):
        word = tile.errors
        word |= int(response_error) << ERROR_RESPONSE
        word |= int(self.saturation_flag and tile.saturated) << ERROR_SATURATION
        word |= tile.network << 8
        word |= tile.sequence << 16
        word |= tile.tile_x << 32
        word |= tile.tile_y << 40
        word |= tile.out_addr << 64
        word |= 1 << 127
        return word


def run_stream(beats, responses=(), half_even=False, saturation_flag=False):
    unit = Unit(half_even, saturation_flag)
    unit.run(beats)
    return unit.writes(responses)
