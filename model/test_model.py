#!/usr/bin/env python3
# Self-checks of the reference model; exits nonzero on the first failed assert

import random
import sys
from decimal import Decimal, ROUND_FLOOR, getcontext

import nsu_model as model


def random_network(rng, spread=8):
    weights = [[[rng.randint(-spread, spread) for _ in range(model.INPUTS)] for _ in range(count)]
               for count in model.NEURONS]
    biases = [rng.randint(-2000, 2000) for _ in range(36)]
    return model.Network(weights, biases, [rng.randint(3000, 9000) for _ in range(3)], [4, 4, 4])


def random_features(rng):
    return [[rng.randint(-128, 127) for _ in range(model.FEATURES)] for _ in range(model.PIXELS)]


def expect_failure(name, check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(name + ': a broken variant passed the check')


# requantizer

HALF_UP = [
    # acc, scale, shift, layer, value, saturated
    (3, 128, 0, 2, 2, False),            # 1.5
    (5, 128, 0, 2, 3, False),            # 2.5
    (-3, 128, 0, 2, -1, False),          # -1.5
    (-5, 128, 0, 2, -2, False),          # -2.5
    (-1, 128, 0, 2, 0, False),           # -0.5
    (10, 128, 1, 2, 3, False),           # 1280 / 512 = 2.5
    (1281, 1, 1, 2, 3, False),           # 2.502
    (1279, 1, 1, 2, 2, False),           # 2.498
    (300, 100, 0, 1, 117, False),        # 117.19
    (127, 256, 0, 2, 127, False),
    (128, 256, 0, 2, 127, True),
    (-128, 256, 0, 2, -128, False),
    (-129, 256, 0, 2, -128, True),
    (1000, 256, 0, 2, 127, True),
    (-1000, 256, 0, 2, -128, True),
    (253, 128, 0, 2, 127, False),        # 126.5
    (255, 128, 0, 2, 127, True),         # 127.5 rounds to 128
    (-257, 128, 0, 2, -128, False),      # -128.5 rounds to -128
    (-259, 128, 0, 2, -128, True),       # -129.5 rounds to -129
    (-1000, 256, 0, 0, 0, False),        # ReLU, not a saturation
    (1000, 256, 0, 0, 127, False),       # hidden clamp, not a saturation
    (-1, 128, 0, 0, 0, False),
    (5, 128, 0, 1, 3, False),
    (-(1 << 23), 65535, 31, 2, -1, False),   # -1 + 2^-16
    ((1 << 23) - 1, 65535, 0, 2, 127, True),
    (0, 65535, 31, 2, 0, False),
]

HALF_EVEN = [
    (3, 128, 0, 2, 2, False),
    (5, 128, 0, 2, 2, False),
    (-3, 128, 0, 2, -2, False),
    (-5, 128, 0, 2, -2, False),
    (-1, 128, 0, 2, 0, False),
    (10, 128, 1, 2, 2, False),
    (1281, 1, 1, 2, 3, False),           # above the half: sticky bit set
    (1279, 1, 1, 2, 2, False),
    (253, 128, 0, 2, 126, False),
    (255, 128, 0, 2, 127, True),
    (-257, 128, 0, 2, -128, False),
    (-259, 128, 0, 2, -128, True),       # -129.5 rounds to -130
    (7, 128, 0, 0, 4, False),            # 3.5
    (9, 128, 0, 1, 4, False),            # 4.5
]


def check_requantizer(requantize):
    for acc, scale, shift, layer, value, saturated in HALF_UP:
        result = requantize(acc, scale, shift, layer)
        assert result == (value, saturated), (acc, scale, shift, layer, result)


def check_requantizer_half_even(requantize):
    for acc, scale, shift, layer, value, saturated in HALF_EVEN:
        result = requantize(acc, scale, shift, layer, half_even=True)
        assert result == (value, saturated), (acc, scale, shift, layer, result)


# view terms and positions

VIEW = [
    # a, b, c, x, y, term
    (256, 0, 0, 5, 0, 5),
    (-256, 0, 0, 5, 0, -5),
    (1, 0, 0, 255, 0, 0),
    (-1, 0, 0, 1, 0, -1),                # floor, not truncation
    (256, 0, 0, 200, 0, 127),
    (-256, 0, 0, 200, 0, -128),
    (0, 512, 0, 0, 10, 20),
    (0, 0, -768, 0, 0, -3),
    (100, -50, 1000, 37, 21, 14),        # 3650 / 256
    (-100, 50, -1000, 37, 21, -15),      # -3650 / 256
    (-32768, -32768, -(1 << 23), 4095, 4095, -128),
    (32767, 32767, (1 << 23) - 1, 4095, 4095, 127),
]


def check_view(view_term):
    for a, b, c, x, y, term in VIEW:
        assert view_term(a, b, c, x, y) == term, (a, b, c, x, y)


def check_positions():
    assert model.pixel_position(0, 0, 0) == (0, 0)
    assert model.pixel_position(0, 0, 3) == (1, 1)
    assert model.pixel_position(1, 2, 5) == (35, 64)
    assert model.pixel_position(1, 2, 66) == (32, 67)
    assert model.pixel_position(127, 127, 1023) == (4095, 4095)


# sigmoid and packing

def check_sigmoid():
    table = model.SIGMOID
    assert len(table) == 256
    assert model.sigmoid(-128) == 0
    assert model.sigmoid(-16) == 69
    assert model.sigmoid(0) == 128
    assert model.sigmoid(16) == 186
    assert model.sigmoid(127) == 255
    assert all(low <= high for low, high in zip(table, table[1:]))

    # floating point against 50 digits
    getcontext().prec = 50
    for y in range(-128, 128):
        exact = Decimal(255) / (1 + (Decimal(-y) / 16).exp()) + Decimal('0.5')
        assert model.sigmoid(y) == int(exact.to_integral_value(rounding=ROUND_FLOOR)), y


def check_packing():
    channels = [[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12], [13, 14, 15, 16]]
    assert model.pack_quad(channels) == 0x100f0e0d_0c0b0a09_08070605_04030201


def check_pixel():
    # identity layers: each output is its input after ReLU
    identity = [[int(row == column) for column in range(16)] for row in range(16)]
    network = model.Network([identity, identity, identity[:4]], [0] * 36, [256] * 3, [0] * 3)
    outputs, saturated = model.run_pixel(network, [10, -5, 100, 127] + [0] * 12)
    assert outputs == [10, 0, 100, 127] and not saturated

    # 6 + 100 = 106, then 106 * 128 / 256 = 53
    network = model.Network([identity, identity, identity[:4]], [100] + [0] * 35, [128, 256, 256], [0] * 3)
    outputs, _ = model.run_pixel(network, [6] + [0] * 15)
    assert outputs[0] == 53


# packets

def check_packets():
    rng = random.Random(3)
    header = model.tile_header(2, 3, 4, 0x12345000, 0x9)
    assert header == 0x9_00123450_00040321

    features = [[(12 * pixel + feature + 1) % 256 - 128 for feature in range(12)] for pixel in range(1024)]
    beats = model.feature_beats(features)
    assert len(beats) == 768
    assert beats[0] == int.from_bytes(bytes((value & 0xFF) for value in features[0] + features[1][:4]), 'little')
    assert model.beats_features(beats) == features

    network = random_network(rng)
    assert model.Network.from_words(network.words(noise=rng)) == network
    assert model.Network.from_words(network.words()) == network

    view = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(-(1 << 23), (1 << 23) - 1))
            for _ in range(4)]
    networks = {1: random_network(rng), 3: random_network(rng)}
    packet = model.config_packet(view, networks, noise=rng)
    assert len(packet) == 3 + 2 * 58 == model.config_length(0b1010)
    unit = model.Unit()
    unit.run(model.stream([packet]))
    assert unit.view == view
    assert unit.loaded == [[False] * 4, [False, True, False, True]]
    assert unit.networks[1][1] == networks[1] and unit.networks[1][3] == networks[3]

    # reserved header bits are ignored
    noisy = model.tile_header(1, 127, 0, 0x1000, 5, noise=rng)
    tile = model.Tile(0, noisy, 0)
    assert (tile.network, tile.tile_x, tile.tile_y, tile.out_addr, tile.stat_addr) == (1, 127, 0, 0x1000, 5)


# weight sets

def tile_packet(network, features, index=0, out_addr=0x40000):
    return model.tile_packet(network, 2 + index, 5, out_addr + 0x1000 * index, 0x100 + index, features)


def check_pending(unit_class):
    # a configuration after a tile that is still computing loads the other set
    rng = random.Random(5)
    first, second, third = random_network(rng), random_network(rng), random_network(rng)
    features = random_features(rng)
    view = [(64, 0, -3000), (0, 64, -2000), (32, 32, 0), (-64, 0, 9000)]
    packets = [
        model.config_packet(view, {0: first}),
        tile_packet(0, features, 0),
        model.config_packet(view, {0: second}),
        tile_packet(0, features, 1),
        model.config_packet(view, {0: third}),
        tile_packet(0, features, 2),
    ]
    unit = unit_class()
    tiles = unit.run(model.stream(packets))
    assert [tile.weight_set for tile in tiles] == [1, 0, 1]
    assert [tile.errors for tile in tiles] == [0, 0, 0]
    for tile, network in zip(tiles, (first, second, third)):
        assert tile.words == model.compute_tile(network, features, view, tile.tile_x, tile.tile_y).words


def check_back_to_back(unit_class):
    # the second configuration writes the same set and wins
    rng = random.Random(6)
    first, second, third = random_network(rng), random_network(rng), random_network(rng)
    features = random_features(rng)
    view = [(0, 0, 0)] * 4
    packets = [
        model.config_packet(view, {0: first}),
        model.config_packet(view, {0: second, 1: third}),
        tile_packet(0, features, 0),
        tile_packet(1, features, 1),
        model.config_packet(view, {1: first}),
        model.config_packet(view, {2: first}),
        tile_packet(1, features, 2),
        tile_packet(2, features, 3),
    ]
    unit = unit_class()
    tiles = unit.run(model.stream(packets))
    assert [tile.weight_set for tile in tiles] == [1, 1, 0, 0]
    assert [tile.errors for tile in tiles] == [0, 0, 1 << model.ERROR_NOT_LOADED, 0]
    assert tiles[0].words == model.compute_tile(second, features, view, 2, 5).words
    assert tiles[1].words == model.compute_tile(third, features, view, 3, 5).words
    assert tiles[3].words == model.compute_tile(first, features, view, 5, 5).words


def check_truncated(unit_class):
    rng = random.Random(7)
    network = random_network(rng)
    features = random_features(rng)
    view = [(100, 0, 0), (0, 100, 0), (0, 0, 5000), (-100, -100, 0)]
    other_view = [(1, 2, 3)] * 4
    good = model.config_packet(view, {0: network})
    bad = model.config_packet(other_view, {0: network})

    # good, then a truncated one to the same set: nothing loaded
    unit = unit_class()
    tiles = unit.run(model.stream([good, model.truncated(bad, 40), tile_packet(0, features)]))
    assert tiles[0].weight_set == 1
    assert tiles[0].errors == 1 << model.ERROR_NOT_LOADED
    assert tiles[0].words is None
    assert unit.view == view

    # a long one behaves the same
    unit = unit_class()
    tiles = unit.run(model.stream([good, model.lengthened(bad, 1), tile_packet(0, features)]))
    assert tiles[0].errors == 1 << model.ERROR_NOT_LOADED
    assert unit.view == view

    # good set stays in use; the truncated one switches to the other set at the next tile
    unit = unit_class()
    packets = [good, tile_packet(0, features, 0), model.truncated(bad, 3), tile_packet(0, features, 1)]
    tiles = unit.run(model.stream(packets))
    assert [tile.weight_set for tile in tiles] == [1, 0]
    assert [tile.errors for tile in tiles] == [0, 1 << model.ERROR_NOT_LOADED]
    writes = unit.writes()
    assert len(writes) == 16 + 1 + 1
    assert writes[-1].address == 0x101 << 4
    assert unit.view == view


# parser checks and writes

def check_parser():
    rng = random.Random(8)
    network = random_network(rng)
    features = random_features(rng)
    view = [(0, 0, 0)] * 4
    good = tile_packet(0, features, 0)
    packets = [
        model.unknown_packet(7, 5, noise=rng),
        model.config_packet(view, {0: network}),
        model.truncated(good, 1),
        model.truncated(good, 700),
        model.lengthened(good, 2),
        tile_packet(0, features, 1, out_addr=0x40800),
        tile_packet(3, features, 2),
        model.unknown_packet(0, 1),
        tile_packet(0, features, 3),
    ]
    unit = model.Unit()
    tiles = unit.run(model.stream(packets))
    length, loaded, align = 1, 2, 4
    assert [tile.sequence for tile in tiles] == [0, 1, 2, 3, 4, 5]
    assert [tile.errors for tile in tiles] == [length, length, length, align, loaded, 0]

    writes = unit.writes(responses=[model.OKAY] * 3 + [model.SLVERR])
    assert len(writes) == 5 + 17
    assert [write.address for write in writes[:5]] == [0x100 << 4, 0x100 << 4, 0x100 << 4, 0x101 << 4, 0x102 << 4]
    for index in range(16):
        assert writes[5 + index].address == 0x43000 + 256 * index
        assert writes[5 + index].data == tiles[5].words[16 * index:16 * index + 16]
    assert all(len(write.data) == 1 for write in writes[:5]) and len(writes[-1].data) == 1
    record = writes[-1].data[0]
    assert record >> 3 & 1 == 1
    assert record >> 127 == 1 and model.bits(record, 16, 16) == 5 and model.bits(record, 64, 40) == 0x43000
    assert model.bits(writes[3].data[0], 64, 40) == 0x41800

    # unfinished last packet retires nothing
    unit = model.Unit()
    assert unit.run(model.stream([model.truncated(good, 10)])[:-1]) == []


def check_record():
    unit = model.Unit()
    tile = model.Tile(1, model.tile_header(2, 5, 6, 0x12345000, 0x10), 0)
    assert unit.record(tile, False) == 0x80000000_12345000_00000605_00010200
    tile.errors = 0b101
    assert unit.record(tile, True) == 0x80000000_12345000_00000605_0001020d

    # saturation bit only with the respin switch
    tile.errors = 0
    tile.saturated = True
    assert unit.record(tile, False) >> 4 & 1 == 0
    unit = model.Unit(saturation_flag=True)
    assert unit.record(tile, False) >> 4 & 1 == 1


def check_sequence_wrap():
    header = model.tile_header(0, 0, 0, 0, 0)
    unit = model.Unit()
    tiles = unit.run([(header, True)] * 65537)
    assert tiles[65535].sequence == 65535 and tiles[65536].sequence == 0
    assert model.bits(unit.writes()[-1].data[0], 16, 16) == 0


def check_saturation():
    # large layer-2 scale saturates; the flag follows the rounding mode
    identity = [[int(row == column) for column in range(16)] for row in range(16)]
    network = model.Network([identity, identity, identity[:4]], [0] * 32 + [255, 0, 0, 0], [256, 256, 128], [0] * 3)
    _, saturated = model.run_pixel(network, [0] * 16)
    assert saturated
    network.biases[32] = 253
    assert not model.run_pixel(network, [0] * 16)[1]
    network.biases[32] = 255
    assert model.run_pixel(network, [0] * 16, half_even=True)[1]


# broken variants

class KeepBitsUnit(model.Unit):
    # clears loaded bits only at a correct tlast
    def configuration(self, words, complete):
        saved = list(self.loaded[self.target()])
        super().configuration(words, complete)
        if not complete or len(words) != model.config_length(model.bits(words[0], 8, 4)):
            self.loaded[self.target()] = saved


class AlternatingUnit(model.Unit):
    # every configuration toggles the target set
    def configuration(self, words, complete):
        super().configuration(words, complete)
        self.current = 1 - self.current


def broken_half_up(acc, scale, shift, layer, half_even=False):
    return model.requantize(acc, scale, shift, layer, True)


def broken_half_even(acc, scale, shift, layer, half_even=False):
    return model.requantize(acc, scale, shift, layer, False)


def truncating_view(a, b, c, x, y):
    return model.clamp(int((a * x + b * y + c) / 256), -128, 127)


def main():
    check_requantizer(model.requantize)
    check_requantizer_half_even(model.requantize)
    check_view(model.view_term)
    check_positions()
    check_sigmoid()
    check_packing()
    check_pixel()
    check_packets()
    check_pending(model.Unit)
    check_back_to_back(model.Unit)
    check_truncated(model.Unit)
    check_parser()
    check_record()
    check_sequence_wrap()
    check_saturation()

    expect_failure('half even for half up', check_requantizer, broken_half_up)
    expect_failure('half up for half even', check_requantizer_half_even, broken_half_even)
    expect_failure('truncating view term', check_view, truncating_view)
    expect_failure('loaded bits kept', check_truncated, KeepBitsUnit)
    expect_failure('alternating target set', check_back_to_back, AlternatingUnit)

    print('model checks passed')


if __name__ == '__main__':
    main()
    sys.exit(0)
