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


def mask_off(config, tiles):
    """Clear the trigger masks of some tiles, so that their prescale factors are unused and need no write."""
    for tile in tiles:
        register = model.ADDR_TRIGGER_MASK + tile // 4
        config.top[register] = config.top.get(register, 0) & ~(0xFF << (8 * (tile % 4)))


def saturation_windows(config, windows=(5, 6)):
    """Triple and quad windows at the saturated value alone, in every tile."""
    for window, source in zip(windows, (model.SOURCE_TRIPLE_MASS, model.SOURCE_QUAD_MASS)):
        for registers in config.tiles:
            control = registers[model.ADDR_WINDOW_CONTROL] & ~(0xF << (4 * window))
            registers[model.ADDR_WINDOW_CONTROL] = control | (source | 8) << (4 * window)
        config.set_all_tiles(model.ADDR_WINDOW_LOW + window, FULL_SCALE)
        config.set_all_tiles(model.ADDR_WINDOW_HIGH + window, FULL_SCALE)


def workload_case():
    case = TopCase("workload", 101)
    case.add_events(260)
    config = physics_configuration(case.rng, "workload", case.events[:80], 0b1110, prescale_mix(case.rng),
                                   special=(0, 15), windows=2)
    # Both tuned windows enabled wherever the tiles share their control; each tile's mask passes one of them and
    # blocks the other, so that every tile triggers and a mask bit stuck either way shows in some tile
    for registers in config.tiles[1:15]:
        registers[model.ADDR_WINDOW_CONTROL] |= 0x88
    for tile in range(TILES):
        register = model.ADDR_TRIGGER_MASK + tile // 4
        passed = 0b01 if tile % 2 else 0b10
        config.top[register] = config.top[register] & ~(0b11 << (8 * (tile % 4))) | passed << (8 * (tile % 4))
    always_window(config, [0, 15])
    case.add_config(config)
    return case


def events_case():
    case = TopCase("events", 202)
    case.add_events(240)
    rng, sample = case.rng, case.events[:60]
    probe = ExactProbe(rng)

    # Two tuned windows, the saturation windows, the always-window of two tiles, and in the last three windows
    # the probe's bounds, so that the probe configuration at the end rewrites five windows, not eight
    first = physics_configuration(rng, "a0b1", sample, 0b0100, prescale_mix(rng), special=(0, 15), windows=2)
    saturation_windows(first, windows=(2, 3))
    always_window(first, [0, 15], window=4)
    probe.preload(first, range(5, 8))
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
    always_window(third, range(TILES), window=4)
    case.add_config(third)

    # Narrow windows and events that hit them, at A = collection 3 and B = collection 2
    case.add_probes(probe.events(0b1011))
    case.add_config(probe.configuration("exact", 0b1011, third))
    return case


def commit_case():
    case = TopCase("commit", 303)
    case.add_events(160)
    case.add_events(160, gaps=(24, 20, 24, 23, 25, 24, 20, 20, 24, 23, 23, 25, 25, 24, 21))
    rng, sample = case.rng, case.events[:60]
    first = physics_configuration(rng, "before", sample, 0b0100, [3] * TILES, special=(0, 15), windows=2)
    always_window(first, range(TILES))
    case.add_config(first)
    # The second differs in a register of each copy stage: the tiles' target and window bound with the first
    # candidate, the top's select at the selection stage, a mask and prescale factors at the result stage
    second = variant(first, "after", select=0b1011,
                     tiles={model.ADDR_TARGET: 1_200_000, model.ADDR_WINDOW_LOW + 7: 300_000},
                     masks={0: 0x80FF0080}, prescale={0: 2, 5: 4})
    case.add_config(second)
    case.add_config(variant(first, "spacing", select=0b0110, masks={1: 0xFFFFFFFF}, prescale={4: 2}))
    return case


def reset_case():
    case = TopCase("reset", 505)
    case.add_events(400)
    rng, sample = case.rng, case.events[:60]
    first = physics_configuration(rng, "first", sample, 0b1101, prescale_mix(rng, (1, 2, 3, 5)), special=(),
                                  windows=0)

    # The always-window alone and the even tiles unmasked, since these runs are about resets and every
    # register written costs time before each of them can start
    always_window(first, range(TILES))
    mask_off(first, range(1, TILES, 2))
    case.add_config(first)

    # Commits across a ring reset switch to the second and back, a tile register and a top one apart; commits
    # across a main reset switch to the third and back, one top register apart
    case.add_config(variant(first, "second", select=0b0010, tiles={model.ADDR_TARGET: 2_500_000}))
    case.add_config(variant(first, "third", select=0b0010))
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
