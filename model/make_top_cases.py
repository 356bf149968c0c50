#!/usr/bin/env python3
"""Top testbench cases"""

import copy
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import topo_model as model  # noqa: E402
from top_cases import TILES, ExactProbe, TopCase, physics_configuration  # noqa: E402

FULL_SCALE = model.MASS_MAX


def prescale_mix(rng, choices=(0, 1, 1, 1, 2, 2, 3, 4, 5, 7, FULL_SCALE)):
    return [rng.choice(choices) for _ in range(TILES)]


def variant(base, name, select=None, tiles=None, special=None, masks=None, prescale=None):
    """A copy of base with a few registers changed, so that committing between them is cheap."""
    config = copy.deepcopy(base)
    config.name = name
    if select is not None:
        config.top[model.ADDR_COLLECTION_SELECT] = select
    for address, value in (tiles or {}).items():
        config.set_all_tiles(address, value)
    for (tile, address), value in (special or {}).items():
        config.tiles[tile][address] = value
    for r, value in (masks or {}).items():
        config.top[model.ADDR_TRIGGER_MASK + r] = value
    for k, value in (prescale or {}).items():
        config.top[model.ADDR_PRESCALE + k] = value
    return config


def always_window(config, tiles, window=7):
    """Enable a pair-mass window over the whole range in some tiles and unmask it, so they trigger on most events."""
    for tile in tiles:
        control = config.tiles[tile][model.ADDR_WINDOW_CONTROL]
        control &= ~(0xF << (4 * window))
        control |= (model.SOURCE_PAIR_MASS | 8) << (4 * window)
        config.tiles[tile][model.ADDR_WINDOW_CONTROL] = control
        register = model.ADDR_TRIGGER_MASK + tile // 4
        config.top[register] = config.top.get(register, 0) | (1 << window) << (8 * (tile % 4))
    config.set_all_tiles(model.ADDR_WINDOW_LOW + window, 0)
    config.set_all_tiles(model.ADDR_WINDOW_HIGH + window, FULL_SCALE)


def saturation_windows(config):
    """Triple and quad windows at the saturated value alone, in every tile."""
    for window, source in ((5, model.SOURCE_TRIPLE_MASS), (6, model.SOURCE_QUAD_MASS)):
        for registers in config.tiles:
            control = registers[model.ADDR_WINDOW_CONTROL] & ~(0xF << (4 * window))
            registers[model.ADDR_WINDOW_CONTROL] = control | (source | 8) << (4 * window)
        config.set_all_tiles(model.ADDR_WINDOW_LOW + window, FULL_SCALE)
        config.set_all_tiles(model.ADDR_WINDOW_HIGH + window, FULL_SCALE)


def workload_case():
    case = TopCase("workload", 101)
    case.add_events(260)
    config = physics_configuration(case.rng, "workload", case.events[:80], 0b1110, prescale_mix(case.rng),
                                   special=(0, 9, 15))
    always_window(config, [0, 9])
    case.add_config(config)
    return case


def events_case():
    case = TopCase("events", 202)
    case.add_events(240)
    rng, sample = case.rng, case.events[:60]
    first = physics_configuration(rng, "a0b1", sample, 0b0100, prescale_mix(rng), special=(0, 15))
    always_window(first, [0, 15])
    case.add_config(first)
    second = variant(first, "a2b3", select=0b1110,
                     tiles={model.ADDR_TARGET: 900_000, model.ADDR_QUALITY: 0b0110},
                     special={(k, model.ADDR_TARGET): 150_000 * (k + 1) for k in (0, 7, 15)},
                     masks={0: 0xFF00FF00, 2: 0x0F0F0F0F},
                     prescale={k: rng.choice((0, 1, 2, 3, 5)) for k in range(0, 16, 3)})
    case.add_config(second)
    third = variant(second, "a1b1", select=0b0101, tiles={model.ADDR_OVERLAP: 250, model.ADDR_QUALITY: 0},
                    masks={3: 0},
                    prescale={k: (0, 1, 2, 3, FULL_SCALE, 3, 2, 1)[k // 2] for k in range(1, 16, 2)})
    always_window(third, range(TILES))
    saturation_windows(third)
    case.add_config(third)

    # Narrow windows and events that hit them, at A = collection 3 and B = collection 2
    probe = ExactProbe(rng)
    case.add_probes(probe.events(0b1011))
    case.add_config(probe.configuration("exact", 0b1011, third))
    return case


def commit_case():
    case = TopCase("commit", 303)
    case.add_events(160)
    case.add_events(160, gaps=(24, 20, 24, 23, 25, 24, 20, 20, 24, 23, 23, 25, 25, 24, 21))
    rng, sample = case.rng, case.events[:60]
    first = physics_configuration(rng, "before", sample, 0b0100, [3] * TILES, special=(0, 15))
    always_window(first, range(TILES))
    case.add_config(first)
    second = variant(first, "after", select=0b1011,
                     tiles={model.ADDR_TARGET: 1_200_000, model.ADDR_WINDOW_LOW + 7: 300_000},
                     special={(15, model.ADDR_TARGET): 3_200_000},
                     masks={0: 0x80FF0080, 3: 0x01020408},
                     prescale={k: (2, 4, 1, 5)[k % 4] for k in range(0, 16, 5)})
    case.add_config(second)
    case.add_config(variant(second, "spacing", select=0b0110, masks={1: 0xFFFFFFFF}, prescale={4: 2}))
    return case


def reset_case():
    case = TopCase("reset", 505)
    case.add_events(400)
    rng, sample = case.rng, case.events[:60]
    first = physics_configuration(rng, "first", sample, 0b1101, prescale_mix(rng, (1, 2, 3, 5)), special=(0,))
    always_window(first, range(TILES))

    # Keep windows 0 and 7 alone, since these runs are about resets and each bound costs a broadcast
    for registers in first.tiles:
        registers[model.ADDR_WINDOW_CONTROL] = registers[model.ADDR_WINDOW_CONTROL] & 0xF000_0007 | 0x8
    case.add_config(first)
    case.add_config(variant(first, "second", select=0b0010, tiles={model.ADDR_TARGET: 2_500_000},
                            masks={1: 0xFFFFFFFF}, prescale={2: 1}))
    return case


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "tests" / "cases"
    for build in (workload_case, events_case, commit_case, reset_case):
        case = build()
        events, lines = case.write(folder)
        print(f"make_top_cases: top_{case.name}: {events} events, {len(case.configs)} configurations, {lines} expected records")
        for index, config in enumerate(case.configs[1:], 1):
            rates = case.hit_rates(index)
            print(f"make_top_cases:   {config.name}: trigger rate per tile " + " ".join(f"{rate:.2f}" for rate in rates))


if __name__ == "__main__":
    main()
