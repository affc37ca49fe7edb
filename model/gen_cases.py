#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Writes the test case folders under tests/cases
# ----------------------------------------------------------------------
"""Each file of a case folder opens with a comment line, which $readmemh
skips, followed by one hex word a line. The words of config.hex and
regs.hex are listed in pea_model.py, and the lines of the stream files are
below.

===============  ================================================
File             Line
===============  ================================================
west.hex         {2'b0, tuser, tlast, tdata[127:0]}, 33 digits
load.hex         {tuser, tdest[1:0], tlast, tdata[63:0]}, 17 digits
expect_base.hex  {3'b0, tlast, tuser[15:0], tdata[127:0]}, 37 digits
expect_eco.hex   the same, for the ECO revision
pass.hex         the east_pass beats, laid out as in west.hex
===============  ================================================

TUSER marks the first beat of every frame and item. Only the recovery case
marks a middle beat as well.
"""

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pea_model as model

CASES_DIR = model.REPO / "tests" / "cases"


@dataclass
class LayerSpec:
    settings: model.Settings
    template: list
    filters: list
    frames: list
    table: list = None
    bias_range: int = 16
    preload: list = None
    lead_west: list = None
    lead_load: list = None
    stray_marks: bool = False
    table_edit: object = None
    middle_load: list = None
    shared_loads: bool = False
    shifts: list = None


# ----------------------------------------------------------------------
# Random data
# ----------------------------------------------------------------------

def nonzero_byte(rng, low=-128, high=127):
    while True:
        value = rng.randint(low, high)
        if value:
            return value


def random_pixels(rng, count, density, low=-128, high=127):
    pixels = []
    for _ in range(count):
        pixel = []
        for _ in range(model.CHANNELS):
            if rng.random() < density:
                pixel.append(nonzero_byte(rng, low, high))
            else:
                pixel.append(0)
        pixels.append(pixel)
    return pixels


def random_filter(rng, taps, nonzero, low=-128, high=127):
    weights = [0] * taps
    for tap in rng.sample(range(taps), nonzero):
        weights[tap] = nonzero_byte(rng, low, high)
    return weights


def filter_taps(settings):
    return model.CHANNELS * settings.kernel * settings.kernel


# ----------------------------------------------------------------------
# Scale and bias table
# ----------------------------------------------------------------------

def fit_scale(sums, target):
    """Scale and shift that map the 95th percentile of |sum| to target."""
    magnitudes = sorted(abs(total) for total in sums)
    reference = magnitudes[int(0.95 * (len(magnitudes) - 1))] if magnitudes else 0
    if reference == 0:
        return 1, 0
    shift = 20
    scale = round(target * (1 << shift) / reference)
    while scale > 0xFFFF and shift > 0:
        shift -= 1
        scale = round(target * (1 << shift) / reference)
    return max(1, min(0xFFFF, scale)), shift


def fit_scale_at(sums, target, shift):
    """Scale that maps the 95th percentile of |sum| to target at a given
    shift."""
    magnitudes = sorted(abs(total) for total in sums)
    reference = magnitudes[int(0.95 * (len(magnitudes) - 1))] if magnitudes else 0
    if reference == 0:
        return 1
    return max(1, min(0xFFFF, round(target * (1 << shift) / reference)))


def choose_table(rng, run, group, bias_range, shifts=None):
    """One word for each channel, chosen so that the outputs of the
    layer span the INT8 range and saturate for the largest sums. Given
    shifts, each channel keeps its own shift and its outputs stay inside
    the range."""
    table = []
    for group_index, group_sums in enumerate(run.sums):
        for filter_index in range(group):
            sums = [position_sums[filter_index] for position_sums in group_sums]
            if shifts is None:
                scale, shift = fit_scale(sums, 140)
            else:
                shift = shifts[len(table)]
                scale = fit_scale_at(sums, 90, shift)
            bias = rng.randint(-bias_range, bias_range)
            table.append(model.scale_word(scale, shift, bias))
    return table


# ----------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------

def first_or_stray(index, count, stray):
    return index == 0 or (stray and index == count // 2)


def west_beats(layers):
    beats = []
    for layer in layers:
        beats.extend(layer.lead_west or [])
        for frame in layer.frames:
            for index, pixel in enumerate(frame):
                beats.append((pixel, index == len(frame) - 1,
                              first_or_stray(index, len(frame), layer.stray_marks)))
    return beats


def item_beats(dest, words, stray=False):
    return [(dest, index == len(words) - 1, word, first_or_stray(index, len(words), stray))
            for index, word in enumerate(words)]


def load_beats(layers, tables):
    beats = []
    for layer, table in zip(layers, tables):
        beats.extend(layer.lead_load or [])
        if layer.preload:
            beats.extend(item_beats(model.DEST_TEMPLATE, layer.preload))
        if not layer.shared_loads:
            beats.extend(item_beats(model.DEST_TEMPLATE, layer.template))
            beats.extend(item_beats(model.DEST_TABLE, table))
        beats.extend(layer.middle_load or [])
        for index, weights in enumerate(layer.filters):
            words = [model.pack_bytes(weights[offset:offset + 8])
                     for offset in range(0, len(weights), 8)]
            beats.extend(item_beats(model.DEST_FILTER, words, layer.stray_marks and index == 0))
    return beats


def build(name, layers, lanes, seed, out_dir):
    rng = random.Random(seed + 1000)
    group = model.PE_ROWS * lanes
    registers = [layer.settings.register() for layer in layers]
    west = west_beats(layers)

    # Sums first, then the tables that fit them
    blank = [[0] * (layer.settings.groups * group) for layer in layers]
    first = model.simulate(registers, west, load_beats(layers, blank), lanes)
    tables = []
    for layer, run in zip(layers, first.layers):
        if layer.shared_loads:
            tables.append(tables[-1])
        elif layer.table is None:
            tables.append(choose_table(rng, run, group, layer.bias_range, layer.shifts))
        else:
            tables.append(layer.table)
        if layer.table_edit:
            tables[-1] = layer.table_edit(tables[-1])

    load = load_beats(layers, tables)
    result = model.simulate(registers, west, load, lanes)
    model.write_case(out_dir / name, registers, west, load, result, len(tables[0]))
    return result


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def standard_layer(rng, lanes, width, height, groups, relu, density, nonzero,
                   kernel3=True, frames=None):
    settings = model.Settings(width=width, height=height, kernel3=kernel3, relu=relu,
                              groups=groups, tlen=2 * (9 if kernel3 else 1))
    taps = filter_taps(settings)
    count = groups * model.PE_ROWS * lanes
    filters = [random_filter(rng, taps, nonzero) for _ in range(count)]
    if frames is None:
        frames = [random_pixels(rng, width * height, density)]
    return LayerSpec(settings=settings, template=model.standard_template(kernel3),
                     filters=filters, frames=frames)


def case_sustained(rng, lanes):
    return [standard_layer(rng, lanes, 16, 16, 2, True, 0.5, 50)]


def case_small(rng, lanes):
    return [standard_layer(rng, lanes, 4, 4, 1, False, 1.0, 144)]


def case_r2_skew(rng, lanes):
    layer = standard_layer(rng, lanes, 8, 16, 1, True, 0.5, 50)
    dense = random_pixels(rng, 4 * 8, 0.9)
    sparse = random_pixels(rng, 12 * 8, 0.3)
    layer.frames = [dense + sparse]
    return [layer]


def case_r3_counts(rng, lanes):
    layer = standard_layer(rng, lanes, 8, 8, 1, True, 0.5, 20)
    heavy = model.PE_ROWS * lanes // 8
    for index in range(heavy):
        layer.filters[index] = random_filter(rng, 144, 60)
    return [layer]


def case_r5_dense1x1(rng, lanes):
    return [standard_layer(rng, lanes, 16, 16, 2, False, 1.0, 16, kernel3=False)]


def case_r9_zero(rng, lanes):
    """An all-zero bank, then a random bank, each with four all-zero
    filters ahead of the others. The random layer comes last so that its
    performance window holds MACs."""
    layers = []
    for frame_density in (0.0, 0.5):
        layer = standard_layer(rng, lanes, 8, 8, 1, frame_density > 0, frame_density, 50)
        for index in range(4):
            layer.filters[index] = [0] * 144
        layers.append(layer)
    layers[0].bias_range = 100
    return layers


SAT_TABLE = [
    (1,     0,  0),
    (3,     2,  0),
    (65535, 31, 0),
    (200,   9,  10),
    (1,     1,  0),
    (2,     2,  0),
    (3,     3,  -5),
    (1,     1,  120),
    (1,     1,  -120),
    (5,     4,  0),
    (1,     0,  100),
    (7,     1,  -60),
    (1,     2,  0),
    (1,     1,  127),
    (1,     1,  -128),
    (9,     3,  3),
]


def case_sat(rng, lanes):
    group = model.PE_ROWS * lanes
    groups = model.CHANNELS // group
    settings = model.Settings(width=4, height=4, kernel3=True, relu=False,
                              groups=groups, tlen=18)
    filters = []
    for index in range(model.CHANNELS):
        if index < 4:
            filters.append(random_filter(rng, 144, 100))
        else:
            filters.append(random_filter(rng, 144, 100, -3, 3))
    table = [model.scale_word(*entry) for entry in SAT_TABLE]
    frames = [random_pixels(rng, 16, 0.8, -6, 6)]
    return [LayerSpec(settings=settings, template=model.standard_template(True),
                      filters=filters, frames=frames, table=table)]


def shuffled_1x1_template():
    """Taps 0 to 15 out of order, then null taps and two taps whose
    kernel position lies outside a 1 x 1 kernel."""
    first = [0, 9, 2, 11, 4, 13, 6, 15]
    second = [8, 1, 10, 3, 12, 5, 14, 7]
    third = [model.NULL_TAP, 17, model.NULL_TAP, 19, model.NULL_TAP,
             model.NULL_TAP, model.NULL_TAP, model.NULL_TAP]
    return [model.taps_word(taps) for taps in (first, second, third)]


def case_two_layers(rng, lanes):
    """The second layer loads a four-word template ahead of its own three
    words, so that a pass reading one word too many picks up valid taps."""
    first = standard_layer(rng, lanes, 8, 8, 2, True, 0.5, 50)
    second = standard_layer(rng, lanes, 8, 8, 1, False, 0.7, 12, kernel3=False)
    second.template = shuffled_1x1_template()
    second.preload = model.standard_template(False) * 2
    second.settings = model.Settings(width=8, height=8, kernel3=False, relu=False,
                                     groups=1, tlen=3)
    return [first, second]


def case_bad_frame(rng, lanes):
    """A short frame, then one longer than a bank, both dropped."""
    layer = standard_layer(rng, lanes, 4, 4, 1, True, 0.6, 80)
    short = random_pixels(rng, 15, 0.6)
    long = random_pixels(rng, model.BANK_WORDS + 44, 0.6)
    layer.frames[:0] = [short, long]
    return [layer]


def case_limits(rng, lanes):
    """Items past the store limits, on a map one pixel wide. The table has
    260 words, and the last four, which differ from those of channels 0 to
    3, must be dropped. The second filter has 34 beats, and the last two
    are neither stored nor counted. A three-beat item for target 3 sits
    between the table and the filters. Channel 1 scales by 65535 with no
    shift, so that its products overflow the requantizer's 16-bit range."""
    layer = standard_layer(rng, lanes, 1, 8, 1, False, 0.7, 80)
    layer.filters[1] = layer.filters[1] + [nonzero_byte(rng) for _ in range(34 * 8 - 144)]
    filler = [rng.getrandbits(64) for _ in range(model.BANK_WORDS + 4)]

    def edit(table):
        table = list(table)
        table[1] = model.scale_word(65535, 0, 0)
        return table + filler[len(table):]

    layer.table_edit = edit
    layer.middle_load = item_beats(3, [rng.getrandbits(64) for _ in range(3)])
    return [layer]


def case_quick_groups(rng, lanes):
    """Sixteen groups of a 1 x 1 kernel over one pixel, which follow each
    other as fast as the top can start them."""
    return [standard_layer(rng, lanes, 1, 1, 16, False, 1.0, 12, kernel3=False)]


def case_recovery(rng, lanes):
    """The streams that a tile sees after a reset of its own in mid-frame
    and mid-filter, when the senders give up the cut items: beats of each
    without TLAST or TUSER, then a complete layer. A middle beat of the
    frame and of the first filter carries TUSER as well, which only the
    recovery may act on."""
    layer = standard_layer(rng, lanes, 4, 4, 1, False, 0.6, 60)
    layer.lead_west = [(pixel, False, False) for pixel in random_pixels(rng, 5, 0.6)]
    cut = random_filter(rng, 24, 20)
    layer.lead_load = [(model.DEST_FILTER, False, model.pack_bytes(cut[offset:offset + 8]), False)
                       for offset in range(0, 24, 8)]
    layer.stray_marks = True
    return [layer]


def case_word_order(rng, lanes):
    """The standard template with its words in reverse order. The last word
    of every pass then reads the top pixel of the left column, which the
    pass frees, in the cycle in which a PE can begin to refill that column."""
    layer = standard_layer(rng, lanes, 8, 8, 1, False, 0.8, 120)
    layer.template = list(reversed(layer.template))
    return [layer]


def case_stall(rng, lanes):
    """Sixteen groups over a small map, enough to fill the staging banks,
    the drain's descriptors and the partial-sum buffers under a long east
    stall."""
    return [standard_layer(rng, lanes, 4, 4, 16, True, 0.6, 50)]


def case_stall_rows(rng, lanes):
    """As stall on a 16 x 9 map. A PE row walks 48 passes a group, more
    than its partial-sum buffer holds with two lanes, so that the buffers
    fill under the stall, and three PE rows walk a null row in the third
    dealing group."""
    return [standard_layer(rng, lanes, 16, 9, 16, False, 0.6, 50)]


def case_banks_full(rng, lanes):
    """Two layers of one setting on 4 x 4 frames, then a third frame one
    beat short. The bench sends all three frames before the first COMMIT,
    so the third waits on the west port while both banks are full, and it
    is dropped once the first layer frees its bank. The second layer keeps
    the template and table of the first."""
    first = standard_layer(rng, lanes, 4, 4, 1, False, 0.6, 12, kernel3=False)
    second = standard_layer(rng, lanes, 4, 4, 1, False, 0.6, 12, kernel3=False)
    second.frames.append(random_pixels(rng, 15, 0.6))
    second.shared_loads = True
    return [first, second]


def case_overlap_width(rng, lanes):
    """An 8 x 8 layer, then one 4 x 8 wide on the same template and table,
    committed while the first runs."""
    first = standard_layer(rng, lanes, 8, 8, 1, False, 0.5, 50)
    second = standard_layer(rng, lanes, 4, 8, 1, False, 0.5, 50)
    second.shared_loads = True
    return [first, second]


def case_overlap_kernel(rng, lanes):
    """An 8 x 8 layer of 3 x 3, then one of 1 x 1 committed while the first
    runs. The second reads the first two words of the 3 x 3 template, whose
    taps 0 to 15 are those of a 1 x 1 kernel."""
    first = standard_layer(rng, lanes, 8, 8, 1, False, 0.5, 50)
    second = standard_layer(rng, lanes, 8, 8, 1, False, 0.5, 12, kernel3=False)
    second.shared_loads = True
    return [first, second]


def case_template_wait(rng, lanes):
    """Two 4 x 4 layers of 3 x 3. The second template nulls about half of
    the taps, so a layer that computes with the wrong template gives other
    sums, and the second table is its own."""
    first = standard_layer(rng, lanes, 4, 4, 1, False, 0.7, 90)
    second = standard_layer(rng, lanes, 4, 4, 1, False, 0.7, 90)
    taps = model.template_taps(second.template)
    taps = [model.NULL_TAP if rng.random() < 0.5 else tap for tap in taps]
    second.template = [model.taps_word(taps[index:index + 8]) for index in range(0, len(taps), 8)]
    return [first, second]


def case_quick_shifts(rng, lanes):
    """Sixteen groups of one-beat filters over one pixel, on a template of
    one word, so that the groups follow each other as fast as the top can
    start them. Every filter has eight nonzero weights, so filter k of a
    group goes to column k % 4 and lane k // 4, and the shift of the table
    steps through 0 to 31 in every column with outputs inside the byte
    range."""
    group = model.PE_ROWS * lanes
    settings = model.Settings(width=1, height=1, kernel3=False, relu=False,
                              groups=16, tlen=1)
    filters = [[nonzero_byte(rng, -5, 5) for _ in range(8)]
               for _ in range(settings.groups * group)]
    shifts = [(lanes * group_index + filter_index // model.COLUMNS) % 32
              for group_index in range(settings.groups)
              for filter_index in range(group)]
    frames = [random_pixels(rng, 1, 1.0, -3, 3)]
    return [LayerSpec(settings=settings, template=[model.taps_word(list(range(8)))],
                      filters=filters, frames=frames, shifts=shifts)]


# Activations of the halves case, one a position and the same in every
# channel. At an effective shift of 1 to 6 they hold exact halves with an
# even and an odd quotient of either sign, and three quarters with an even
# quotient, where the round bit and the bit below it are the only ones set.
HALVES_ACTIVATIONS = [
    1,   -3,  3,   -1,  2,   -6,  6,   -2,
    -5,  4,   -12, 12,  -4,  -10, 8,   -24,
    24,  -8,  -20, 16,  -48, 48,  -16, -40,
    32,  -96, 96,  -32, -80, 127, -128, 5,
]


def halves_filter(weight_sum):
    """Sixteen nonzero weights that add up to weight_sum, a power of two
    from 1 to 1024, so that every filter has the same count."""
    if weight_sum >= model.CHANNELS:
        return [weight_sum // model.CHANNELS] * model.CHANNELS
    weights = [1 if channel % 2 == 0 else -1 for channel in range(model.CHANNELS)]
    weights[0] += weight_sum
    return weights


def case_halves(rng, lanes):
    """Sixteen groups of 1 x 1 over an 8 x 4 map, in which each column
    takes every shift from 0 to 31, one for each filter in turn. The weight
    sum and the scale of shift n multiply the activations by 2^k, with
    k = n - 4 from shift 4 to 29 and 25 above, so that shift n rounds them
    as shift n - k would and the round bit visits every bit of the
    product."""
    group = model.PE_ROWS * lanes
    groups = 16
    settings = model.Settings(width=8, height=4, kernel3=False, relu=False,
                              groups=groups, tlen=2)
    frames = [[[value] * model.CHANNELS for value in HALVES_ACTIVATIONS]]

    scheduler = model.Scheduler(lanes)
    filters = []
    table = []
    for index in range(groups * group):
        shift = (index // model.COLUMNS) % 32
        places = 25 if shift > 29 else max(0, shift - 4)
        weight_places = min(places, 10)
        weights = halves_filter(1 << weight_places)
        bias = shift % 5 - 2
        table.append(model.scale_word(1 << (places - weight_places), shift, bias))
        filters.append(weights)

        # Equal counts deal filters to the columns in turn
        column, _ = scheduler.add(weights)
        if column != index % model.COLUMNS:
            raise ValueError(f"halves: filter {index} placed in column {column}")
    return [LayerSpec(settings=settings, template=model.standard_template(False),
                      filters=filters, frames=frames, table=table)]


CASES = [
    ("sustained",      case_sustained),
    ("small",          case_small),
    ("r2_skew",        case_r2_skew),
    ("r3_counts",      case_r3_counts),
    ("r5_dense1x1",    case_r5_dense1x1),
    ("r9_zero",        case_r9_zero),
    ("sat",            case_sat),
    ("two_layers",     case_two_layers),
    ("bad_frame",      case_bad_frame),
    ("recovery",       case_recovery),
    ("stall",          case_stall),
    ("stall_rows",     case_stall_rows),
    ("limits",         case_limits),
    ("quick_groups",   case_quick_groups),
    ("word_order",     case_word_order),
    ("banks_full",     case_banks_full),
    ("overlap_width",  case_overlap_width),
    ("overlap_kernel", case_overlap_kernel),
    ("template_wait",  case_template_wait),
    ("quick_shifts",   case_quick_shifts),


    ("halves",         case_halves),
]


def main():
    parser = argparse.ArgumentParser(description="Write the test case folders.")
    parser.add_argument("--lanes", type=int, default=None,
                        help="MAC lanes for each PE (default: the package value)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--estimate", action="store_true",
                        help="also print the cycle estimate of each layer")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()

    lanes = model.check_lanes(args.lanes or model.package_lanes())
    selected = args.cases or [name for name, _ in CASES]
    for seed, (name, builder) in enumerate(CASES):
        if name not in selected:
            continue
        rng = random.Random(seed)
        result = build(name, builder(rng, lanes), lanes, seed, args.out)
        macs = sum(run.macs for run in result.layers)
        print(f"{name:14s} lines {len(result.lines_base):5d}  macs {macs:7d}  "
              f"drops {result.drops}")
        if args.estimate:
            for index, run in enumerate(result.layers):
                estimate = model.estimate_cycles(run, lanes)
                print(f"{'':14s} layer {index + 1} estimate: cycles {estimate.cycles:6d}  "
                      f"lane busy {100 * estimate.busy:5.1f}%  "
                      f"starved {estimate.starved:6d}  row last {estimate.row_last}")


if __name__ == "__main__":
    main()
