import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bmrx_model as model  # noqa: E402


def detect_slot(power, wake, start, end, floor=0, power_ref=0):
    config = model.SlotConfig(floor=floor, floor_margin=2, thr_shift=2, quiet=4,
                              settle=2, deadband=2, default_gain=0x68)
    slot = model.SlotResult(src=1, start=start, end=end, wake=wake, config=config,
                            seed_code=0x68, seed_power=power_ref, seed_valid=power_ref > 0)
    word_power = power.reshape(-1, 8).sum(axis=1)
    return model.process_slot(power, word_power, slot, lambda cycle: 0x20000)


def step_power(first_sample, first_fraction=1.0, level=4096, cycles=400):
    power = np.zeros(8 * cycles, dtype=np.int64)
    power[first_sample:first_sample + 8 * 60] = level
    power[first_sample] = int(level * first_fraction)
    return power


def test_power_step_onset():
    for phase in range(8):
        s0 = 8 * 120 + phase
        slot = detect_slot(step_power(s0), 100, 148, 300)
        assert slot.onset == 4 * s0
        assert slot.onset_word == s0 >> 3
        assert slot.onset_phase == 4 * phase


def test_partial_first_sample():
    s0 = 8 * 130 + 5
    assert detect_slot(step_power(s0, 0.5), 100, 148, 300).onset == 4 * s0 + 2
    assert detect_slot(step_power(s0, 0.75), 100, 148, 300).onset == 4 * s0 + 1
    # half amplitude is a quarter of the power
    assert detect_slot(step_power(s0, 0.25), 100, 148, 300).onset == 4 * s0 + 3


def test_onset_clamped_to_wake():
    power = np.full(8 * 400, 4096, dtype=np.int64)
    slot = detect_slot(power, 100, 148, 300)
    assert slot.onset >= 32 * 100
    assert slot.onset_word == 100


def test_code_steps():
    up = {0x78: 0x79, 0x7F: 0x88, 0xFF: 0xFF, 0x0E: 0x0F, 0x00: 0x01}
    down = {0x79: 0x78, 0x78: 0x6F, 0x18: 0x0F, 0x08: 0x07, 0x03: 0x02, 0x00: 0x00}
    for code, result in up.items():
        assert model.step_up(code) == result, hex(code)
    for code, result in down.items():
        assert model.step_down(code) == result, hex(code)


def test_loop_compare():
    # gain 2 on words of power 32768 gives the target of 0x20000 per word
    assert model.loop_step(0x78, 8 * 32768, 0x20000, 2) == 0x78
    assert model.loop_step(0x78, 8 * 32768 * 2, 0x20000, 2) == 0x6F
    assert model.loop_step(0x78, 8 * 32768 // 2, 0x20000, 2) == 0x79


def test_apply_rounding_and_saturation():
    cases = [
        (1, 0x88, 4), (1, 0x81, 1), (-1, 0x81, 0), (-1, 0x83, -1), (3, 0x81, 2),
        (127, 0xFF, 127), (-128, 0xFF, -128), (-128, 0x68, -128), (127, 0x68, 127),
        (100, 0x00, 0), (-100, 0x00, 0), (64, 0x78, 127), (-64, 0x78, -128), (-63, 0x78, -126),
    ]
    for sample, code, result in cases:
        assert int(model.apply_gain(sample, code)) == result, (sample, hex(code))


def test_weak_burst_placed_at_edge():
    # detection one longest window after the edge, as the longest window alone would give
    s0 = 8 * 150 + 3
    power = step_power(s0, level=300)
    energies = model.window_energies(power, 8 * 100, 8 * 300)
    detect = s0 + model.LMAX - 4
    _, _, onset = model.place_onset(energies[16], 8 * 100, detect, 100, 300, 0)
    assert onset == 4 * s0


def test_weak_burst_found_by_longest_window():
    # a constant excess of 1 per sample over a zero floor against a fixed
    # source threshold of 32: only the longest window crosses it
    power = np.zeros(8 * 60, dtype=np.int64)
    power[8 * 20:] = 1
    energies = model.window_energies(power, 0, len(power))
    first = {}
    for index, length in enumerate(model.WINDOWS):
        above = model.above_threshold(energies[length][:len(power)], index, 0, 2, 0, 2)
        hits = np.flatnonzero(above)
        first[length] = int(hits[0]) if len(hits) else None
    assert first[16] is None
    assert first[model.LMAX] is not None
    flags = model.detect_flags(energies, 0, 2, 0, 2, len(power))
    assert int(np.flatnonzero(flags)[0]) == min(v for v in first.values() if v is not None)


def small_scenario():
    rng = np.random.default_rng(3)
    cycles = 900
    samples = rng.integers(-6, 7, size=(8 * cycles, 4))
    s0 = 8 * 610 + 2
    samples[s0:s0 + 8 * 40] = 32 * (2 * rng.integers(0, 2, size=(8 * 40, 4)) - 1)
    words = samples.reshape(cycles, 8, 4).transpose(0, 2, 1)
    ops = [
        model.Op(model.OP_PUSH, 260, data=(6 << 24) | (600 << 8) | 9),
        model.Op(model.OP_READ, 880, model.ADDR_COUNTERS),
        model.Op(model.OP_END, 1100),
    ]
    return model.Scenario(words=words, valid=np.ones(cycles, dtype=bool), ops=ops), s0


def test_scenario_output():
    scenario, s0 = small_scenario()
    result = model.run(scenario)
    slot = result.slots[0]
    assert slot.wake == 600 - 48
    assert abs(slot.onset - 4 * s0) <= 1
    records = result.records
    assert records[0].start == 1 and records[-1].end == 1
    assert records[0].cycle == slot.onset_word + 128 + model.LAT
    assert all(record.src == 9 and record.phase == slot.onset_phase for record in records)
    assert len(records) == slot.end_word - slot.onset_word + 1
    assert result.reads[0][1] == 1
    assert result.cache[9] >> 32 == 1


def test_compare_finds_corruption():
    scenario, _ = small_scenario()
    expected = model.parse_hex_lines(model.format_expect(model.run(scenario).records))
    assert model.compare_expect(expected, list(expected)) == []
    corrupted = list(expected)
    corrupted[5] ^= 1 << 40
    problems = model.compare_expect(expected, corrupted)
    assert len(problems) == 1 and problems[0].startswith("record 5")
    assert model.compare_expect(expected, expected[:-1])


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
