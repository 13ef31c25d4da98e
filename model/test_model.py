"""Tests of the reference model and of the stored vectors."""

import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import mce_model as model  # noqa: E402
from mce_model import Beat, Config, Correction, Event, IDENTITY  # noqa: E402


def random_image(seed, amplitude=20000):
    rng = np.random.RandomState(seed)
    return rng.randint(-amplitude, amplitude + 1, size=(2, model.LINES, model.SAMPLES)).astype(np.int64)


def angle_beats(image, tile, angle, last, start=0, stop=model.BEATS_PER_ANGLE):
    words = model.image_to_words(image)[start:stop]
    return [Beat(word, tile, angle, int(last)) for word in words]


def tile_beats(images, tile):
    beats = []
    for angle, image in enumerate(images):
        beats += angle_beats(image, tile, angle, angle == len(images) - 1)
    return beats


def output_images(engine):
    """Output beats regrouped into one image per tile, with the tile tags."""
    tiles = []
    for start in range(0, len(engine.output), model.BEATS_PER_ANGLE):
        beats = engine.output[start:start + model.BEATS_PER_ANGLE]
        assert [beat.last for beat in beats] == [0] * 1023 + [1]
        assert len({beat.tile for beat in beats}) == 1
        tiles.append((beats[0].tile, model.words_to_image([beat.data for beat in beats])))
    return tiles


# Data path

def test_beat_packing():
    image = random_image(5, 32767)
    words = model.image_to_words(image)
    line, group = 5, 3
    samples = [(image[0, line, 4 * group + i], image[1, line, 4 * group + i]) for i in range(4)]
    assert words[32 * group + line] == model.pack_beat(samples)
    assert model.unpack_beat(words[32 * group + line]) == samples
    assert np.array_equal(model.words_to_image(words), image)
    assert model.pack_beat([(-1, 0), (0, -32768), (0, 0), (0, 0)]) == 0xFFFF | 0x8000 << 48


def test_still_target_gives_identity():
    images = gen_cases.still_tile()
    state = model.compound(images)
    assert len(state.records) == 8
    for record in state.records[1:]:
        for row in record.corrections:
            assert row == [IDENTITY] * model.REGIONS
    empty = state.records[1]
    assert not empty.sums[:, 3].any()
    assert [empty.phases[s][3] for s in range(model.SLICES)] == [0] * model.SLICES
    assert empty.sums[:, :3].any()
    expected = images[1].copy()
    expected[:, :, 96:] = images[1][:, :, 96:] * 7 // 8
    assert np.array_equal(state.output, expected)


def test_one_angle_tile_sends_its_own_angle():
    image = random_image(1, 32767)
    state = model.compound([image])
    assert model.SCALE_TABLE[0] == 65536
    assert np.array_equal(state.output, image)


def test_one_angle_tile_after_eight_angles_ignores_accumulator():
    eight = [random_image(10 + angle) for angle in range(8)]
    single = random_image(30, 32767)
    engine = model.run(tile_beats(eight, 1) + tile_beats([single], 2))
    tiles = output_images(engine)
    assert [tag for tag, _ in tiles] == [1, 2]
    assert np.array_equal(tiles[0][1], model.compound(eight).output)
    assert np.array_equal(tiles[1][1], single)


def test_scale_table():
    assert model.SCALE_TABLE == tuple(round(65536 / angles) for angles in range(1, 9))
    total = np.full((2, model.LINES, model.SAMPLES), 8 * 30000, dtype=np.int64)
    assert (model.scale_output(total, 8) == 30000).all()
    assert (model.scale_output(-total, 8) == -30000).all()
    assert (model.scale_output(total * 2, 8) == 32767).all()
    assert (model.scale_output(-total * 2, 8) == -32768).all()


def test_scaling_check_refuses_sums_off_the_rounding_edge():
    case = gen_cases.Case("scaling", 5)
    case.commit(Config(0, 1, 0x0400))
    case.tile(case.motion(3), 0xA3)
    engine = model.run(case.beats, case.events)
    with pytest.raises(RuntimeError, match="hides a product error"):
        gen_cases.check_scaling(case, engine)


def test_decimation_rounds_half_up():
    line = np.array([[[1, 0, 0, 1] * 32], [[-1, -1, 0, 0] * 32]], dtype=np.int64)
    assert model.decimate(line)[0, 0, 0] == 1
    assert model.decimate(line)[1, 0, 0] == 0


def test_interpolation_clamps_at_both_ends():
    image = random_image(2)
    first, last = image[:, :, :1], image[:, :, -1:]

    low = model.interpolate(image, -64, 1)
    assert np.array_equal(low[:, :, :64], np.broadcast_to(first, (2, model.LINES, 64)))
    assert np.array_equal(low[:, :, 64], (image[:, :, 0] * 255 + image[:, :, 1] + 128) >> 8)

    high = model.interpolate(image, 64, 0)
    assert np.array_equal(high[:, :, 63:], np.broadcast_to(last, (2, model.LINES, 65)))

    near_one = model.interpolate(image, 63, 255)
    assert np.array_equal(near_one[:, :, 64:], np.broadcast_to(last, (2, model.LINES, 64)))
    expected = (image[:, :, 125] + image[:, :, 126] * 255 + 128) >> 8
    assert np.array_equal(near_one[:, :, 62], expected)


def test_apply_clamps_region_3_to_the_edge_sample():
    image = random_image(3)
    corrections = [[IDENTITY, IDENTITY, IDENTITY, Correction(64, 0, 16384, 0)] for _ in range(model.SLICES)]
    result = model.apply_angle(image, corrections, np.zeros_like(image), 1, False)
    assert np.array_equal(result.total[:, :, 96:], np.broadcast_to(image[:, :, 127:], (2, model.LINES, 32)))
    assert np.array_equal(result.total[:, :, :96], image[:, :, :96])


def test_zero_sum_gives_phase_zero_and_identity():
    assert model.region_phase(0, 0) == 0
    assert abs(model.arctan(0, 0)) > 10000
    assert model.correction(model.region_phase(0, 0), Config(1, 1, 0x7FFF)) == IDENTITY
    zero = np.zeros((2, model.LINES, model.GROUPS), dtype=np.int64)
    record = model.estimate(zero, zero, model.RESET_CONFIG, 3)
    assert record.phases == [[0] * model.REGIONS] * model.SLICES
    assert record.corrections == [[IDENTITY] * model.REGIONS] * model.SLICES


def test_normalise_keeps_17_bits():
    assert model.normalise(3, -1) == (3 << 14, -1 << 14)
    assert model.normalise(-(1 << 41), 5) == (-65536, 0)
    assert model.normalise(65535, -65536) == (65535, -65536)
    assert model.normalise(65536, 0) == (32768, 0)


def test_arctan_accuracy():
    # The 16-step table without guard bits is good to about 4 LSB, not 2.
    generator = random.Random(7)
    errors = []
    for _ in range(20000):
        total_i = generator.randint(-(1 << 41), 1 << 41)
        total_q = generator.randint(-(1 << 41), 1 << 41) >> generator.randint(0, 40)
        exact = math.atan2(total_q, total_i) * 65536 / (2 * math.pi)
        phase = model.region_phase(total_i, total_q)
        errors.append(abs((phase - round(exact) + 32768) % 65536 - 32768))
    assert max(errors) <= 4
    assert sum(error <= 2 for error in errors) / len(errors) > 0.95


def test_cos_sin_accuracy():
    worst = 0
    for phase in range(-32768, 32768):
        cos, sin = model.cos_sin(phase)
        angle = phase * 2 * math.pi / 65536
        worst = max(worst, abs(cos - round(16384 * math.cos(angle))), abs(sin - round(16384 * math.sin(angle))))
    assert worst <= 5
    assert model.cos_sin(0) == (16384, 0)


def test_correction_fields():
    gain = 0x0400
    assert model.correction(8192, Config(1, 1, gain)) == (0, 128, *model.cos_sin(8192))
    assert model.correction(-32768, Config(1, 1, 0x8000))[:2] == (64, 0)
    assert model.correction(-32767, Config(1, 1, 0x7FFF))[:2] == (-64, 1)
    assert model.correction(32767, Config(1, 1, 0x7FFF))[:2] == (63, 255)
    assert model.correction(12345, Config(0, 1, gain)) == IDENTITY


def test_reference_shift_table():
    assert [model.reference_shift(angle) for angle in range(8)] == [1, 2, 3, 3, 4, 4, 4, 4]
    total = np.zeros((2, model.LINES, model.SAMPLES), dtype=np.int64)
    total[0, 0, :4] = (8 * 46341, 8 * 46341, 8 * 46341, 8 * 46341 - 1)
    reference = model.update_reference(total, 7)
    assert reference[0, 0, 0] == (8 * 46341 * 4 - 1 + 2) // 4 >> 4
    assert reference[0, 0, 0] < 32767


def test_faint_still_regions_stay_within_the_phase_bound():
    # Forty draws of the still case's faint tiles. The floor of the reference
    # shift is what makes faint regions turn: a rounded shift halves the error.
    rng = np.random.RandomState(1000)
    floor_total = 0
    rounded_total = 0
    for _ in range(40):
        for _, peak in gen_cases.FAINT_TILES:
            images = gen_cases.faint_tile(rng, peak)
            floor = gen_cases.faint_phases(images)
            rounded = gen_cases.faint_phases(images, gen_cases.rounded_reference)
            for region, rms in enumerate(gen_cases.region_rms(images[0])):
                assert floor[region] <= gen_cases.faint_bound(rms)
                if rms >= 2000:
                    assert floor[region] <= gen_cases.ARCTAN_LSB
                if rms < 300:
                    floor_total += floor[region]
                    rounded_total += rounded[region]
    assert floor_total > 1.5 * rounded_total


def test_faint_check_refuses_a_turning_region():
    case = gen_cases.Case("still", 5)
    for tag, peak in gen_cases.FAINT_TILES:
        images = gen_cases.faint_tile(case.rng, peak)
        if peak == 2000:
            images = [images[0]] + [gen_cases.rotate_region(image, 2, 0.01) for image in images[1:]]
        case.tile(images, tag)
    engine = model.run(case.beats, case.events)
    with pytest.raises(RuntimeError, match="region 2"):
        gen_cases.check_faint(case, engine)


def test_default_gain_realigns_moved_speckle():
    rng = np.random.RandomState(4)
    scene = gen_cases.Scene(rng, np.full((model.SLICES, model.REGIONS), 16))
    motion = np.full((model.SLICES, model.REGIONS), 40)
    images = gen_cases.scale_images([scene.render(motion * 0, 0), scene.render(motion, 0)])
    state = model.compound(images)
    for row in state.records[1].corrections:
        for entry in row:
            assert abs(entry.shift * 256 + entry.frac - 40 * 4) <= 16
    uncorrected = model.compound(images, Config(0, 1, 0x0400))
    error = np.abs(state.output - images[0]).mean()
    assert error < np.abs(uncorrected.output - images[0]).mean() / 4


# Engine: tags, configuration, resets

def test_abandoned_tile_sends_nothing_and_next_is_intact():
    first = [random_image(40), random_image(41)]
    second = [random_image(42), random_image(43)]
    beats = angle_beats(first[0], 5, 0, False) + angle_beats(first[1], 5, 1, True, stop=500)
    beats += tile_beats(second, 6)
    engine = model.run(beats)
    tiles = output_images(engine)
    assert [tag for tag, _ in tiles] == [6]
    assert np.array_equal(tiles[0][1], model.compound(second).output)
    assert [tile.fate for tile in engine.tiles] == ["abandoned", "sent"]


@pytest.mark.parametrize("broken", ["skip", "late start", "no last", "same tags"])
def test_tag_rules(broken):
    images = [random_image(50 + angle) for angle in range(8)]
    good = [random_image(60), random_image(61)]
    if broken == "skip":
        beats = angle_beats(images[0], 7, 0, False) + angle_beats(images[1], 7, 2, True)
    elif broken == "late start":
        beats = tile_beats(good, 6) + angle_beats(images[0], 7, 1, True)
    elif broken == "no last":
        beats = [beat for angle in range(8) for beat in angle_beats(images[angle], 7, angle, False)]
    else:
        # After an abandon, angle 0 again with unchanged tags starts no tile.
        beats = angle_beats(images[0], 7, 0, False) + angle_beats(images[1], 7, 0, False)
    engine = model.run(beats + tile_beats(good, 8))
    tags = [tag for tag, _ in output_images(engine)]
    assert tags == ([6, 8] if broken == "late start" else [8])
    assert np.array_equal(output_images(engine)[-1][1], model.compound(good).output)


def test_first_beat_after_core_reset_starts_a_tile():
    images = [random_image(70), random_image(71)]
    beats = angle_beats(images[0], 9, 0, False, stop=100) + tile_beats(images, 10)
    events = [Event(model.CORE_RESET, 100, 2)]
    engine = model.run(beats, events)
    assert [tag for tag, _ in output_images(engine)] == [10]
    assert engine.tiles[0].fate == "lost"

    # without a change of tags after a reset the continuing angle 0 is taken as a tile
    beats = angle_beats(images[0], 9, 0, True, stop=100) + angle_beats(images[0], 9, 0, True, start=100)
    beats += tile_beats(images, 10)
    engine = model.run(beats, events)
    assert [tile.fate for tile in engine.tiles] == ["lost", "abandoned", "sent"]


def test_configuration_binds_at_first_beat():
    tiles = [[random_image(80 + 2 * tile), random_image(81 + 2 * tile)] for tile in range(3)]
    beats = tile_beats(tiles[0], 1) + tile_beats(tiles[1], 2) + tile_beats(tiles[2], 3)
    late = Config(0, 1, 0x0400)
    engine = model.run(beats, [Event(model.COMMIT_LATE, 2048, late.argument())])
    assert [tile.config for tile in engine.tiles] == [model.RESET_CONFIG, model.RESET_CONFIG, late]
    engine = model.run(beats, [Event(model.COMMIT, 2048, late.argument())])
    assert [tile.config for tile in engine.tiles] == [model.RESET_CONFIG, late, late]


def test_resets_and_configuration():
    committed = Config(1, 0, 0x0300)
    beats = tile_beats([random_image(90), random_image(91)], 1) * 3
    events = [Event(model.COMMIT, 0, committed.argument()), Event(model.CORE_RESET, 2048, 2),
              Event(model.FABRIC_RESET, 3000, 2), Event(model.BOTH_RESETS, 4096, 2)]
    engine = model.run(beats, events)
    assert [tile.config for tile in engine.tiles] == [committed, committed, model.RESET_CONFIG]


def test_unknown_event_kind_is_refused():
    with pytest.raises(ValueError):
        model.run(tile_beats([random_image(95)], 1), [Event(7, 0, 0)])


# Stored vectors

@pytest.fixture(scope="module")
def fresh_cases():
    return {name: gen_cases.build(name)[2] for name in gen_cases.CASES}


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_stored_vectors_match_a_fresh_generation(name, fresh_cases):
    folder = gen_cases.CASES_DIR / name
    for file_name, text in fresh_cases[name].items():
        path = folder / file_name
        assert path.is_file(), f"{path} is missing, run model/gen_cases.py"
        assert path.read_text() == text, f"{path} is stale, run model/gen_cases.py"


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_vector_format(name, fresh_cases):
    for file_name, text in fresh_cases[name].items():
        lines = text.splitlines()
        assert lines[0] == "// generated by model/gen_cases.py"
        width = 16 if file_name == "events.hex" else 35
        assert lines[-1] == "f" * width
        assert all(len(line) == width and int(line, 16) >= 0 for line in lines[1:])
