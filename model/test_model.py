# Reference model and schedule checks

import filecmp
import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO))

from model import ldpc_model as model  # noqa: E402
import gen_schedule  # noqa: E402

ROM_FILES = (gen_schedule.SCHED_ROM, gen_schedule.LAYER_ROM, gen_schedule.LOAD_ORDER_ROM)


def rom_words(path, width):
    words = {}
    for line in (REPO / path).read_text().splitlines():
        line = line.strip()
        if "'d" in line and line.endswith(";"):
            address = int(line.split("'d")[1].split(":")[0])
            words[address] = int(line.split(f"{width}'h")[1].rstrip(";"), 16)
    return [words[address] for address in sorted(words)]


def scalar_decode(z, rows, llrs, cap, early_term):
    """One check at a time, straight from the algorithm's steps."""
    graph = model.base_graph()
    set_index = model.shift_set(z)
    posterior = {col: [0] * z for col in range(gen_schedule.COLUMNS)}
    for col in range(2, 10 + rows):
        posterior[col] = list(llrs[col])
    c2v = {}
    iterations = 0
    while True:
        iterations += 1
        fault = False
        change = False
        for row, cols in model.schedule():
            if row >= rows:
                continue
            for check in range(z):
                places = [(col, (check + graph[(row, col)][set_index]) % z) for col in cols]
                read = [posterior[col][var] for col, var in places]
                old = c2v.get((row, check), [0] * len(cols))
                v2c = [max(-128, min(127, p - c)) for p, c in zip(read, old)]
                magnitude = [min(abs(v), 31) for v in v2c]
                signs = [int(v < 0) for v in v2c]
                idx = magnitude.index(min(magnitude))
                min1 = max(magnitude[idx] - 2, 0)
                min2 = max(min(magnitude[:idx] + magnitude[idx + 1:]) - 2, 0)
                parity = sum(signs) % 2
                new = [(min2 if j == idx else min1) * (-1 if parity ^ s else 1) for j, s in enumerate(signs)]
                c2v[(row, check)] = new
                if sum(int(p < 0) for p in read) % 2:
                    fault = True
                for (col, var), v, c, p in zip(places, v2c, new, read):
                    posterior[col][var] = max(-128, min(127, v + c))
                    if (posterior[col][var] < 0) != (p < 0):
                        change = True
        if early_term and not fault and not change:
            return [int(p < 0) for col in range(10) for p in posterior[col]], iterations, True
        if iterations >= cap:
            return [int(p < 0) for col in range(10) for p in posterior[col]], iterations, False


# Base graph and schedule

def test_base_graph_shape():
    graph = model.base_graph()
    degrees = [sum(1 for (r, _) in graph if r == row) for row in range(42)]
    print(f"base graph 2: {len(graph)} circulants, row degrees {min(degrees)}..{max(degrees)}")
    assert len(graph) == 197
    assert {row for row, _ in graph} == set(range(42))
    assert {col for _, col in graph} == set(range(52))
    assert min(degrees) == 3 and max(degrees) == 10
    assert all(0 <= v < 512 for values in graph.values() for v in values)


def test_lifting_sizes_and_sets():
    assert model.LIFTING_SIZES[:4] == [3, 4, 5, 6] and model.LIFTING_SIZES[-1] == 96
    assert len(model.LIFTING_SIZES) == 34
    expected = {2: 0, 3: 1, 5: 2, 7: 3, 9: 4, 11: 5, 13: 6, 15: 7, 48: 1, 52: 6, 56: 3, 60: 7,
                64: 0, 72: 4, 80: 2, 88: 5, 96: 1}
    for z, set_index in expected.items():
        assert model.shift_set(z) == set_index
    with pytest.raises(ValueError):
        model.shift_set(17)
    with pytest.raises(ValueError):
        model.make_codeblock(2, 4, None, seed=1)


def test_schedule_covers_every_circulant_once():
    layers = model.schedule()
    print("layer order:", [row for row, _ in layers])
    assert sorted(row for row, _ in layers) == list(range(42))
    assert sorted(row for row, _ in layers[:4]) == [0, 1, 2, 3]
    entries = [(row, col) for row, cols in layers for col in cols]
    assert len(entries) == len(set(entries)) == 197
    assert set(entries) == set(model.base_graph())


def test_schedule_first_reads_for_every_row_count():
    layers = model.schedule()
    for rows in range(4, 43):
        seen = []
        for row, cols in layers:
            if row < rows:
                seen.extend(col for col in cols if col not in seen)
        assert set(seen[:14]) == set(range(14))
        assert sorted(seen) == list(range(10 + rows))
        assert [col for col in seen if col >= 2] == model.load_order(rows)
    readers = {}
    for row, cols in layers:
        for col in cols:
            readers.setdefault(col, []).append(row)
    for i in range(4, 42):
        assert readers[10 + i] == [i]


def test_rom_contents_match_schedule():
    graph = model.base_graph()
    layers = model.schedule()
    sched = rom_words(gen_schedule.SCHED_ROM, 84)
    layer = rom_words(gen_schedule.LAYER_ROM, 18)
    load = rom_words(gen_schedule.LOAD_ORDER_ROM, 6)
    assert len(sched) == 197 and len(layer) == 42 and len(load) == 50
    seen = set()
    for position, (row, cols) in enumerate(layers):
        word = layer[position]
        start = (word >> 6) & 0xFF
        assert word & 0x3F == row and word >> 14 == len(cols)
        for index, col in enumerate(cols):
            entry = sched[start + index]
            assert entry & 0x3F == col
            assert [(entry >> (6 + 9 * s)) & 0x1FF for s in range(8)] == graph[(row, col)]
            assert (entry >> 78) & 0xF == index
            assert (entry >> 82) & 1 == (col not in seen)
            assert (entry >> 83) & 1 == (index == len(cols) - 1)
            seen.add(col)
    assert load == model.load_order(42)
    assert sorted(load) == list(range(2, 52))


def test_roms_up_to_date(tmp_path):
    print("regenerating the ROMs into", tmp_path)
    subprocess.run([sys.executable, str(REPO / "scripts" / "gen_schedule.py"), "--root", str(tmp_path),
                    "--no-report"], check=True)
    for path in ROM_FILES:
        assert filecmp.cmp(tmp_path / path, REPO / path, shallow=False), f"{path} is stale"


def test_pass_model_matches_search_cost():
    rng = random.Random(7)
    graph_rows = gen_schedule.row_columns(model.base_graph())
    for _ in range(2000):
        first = list(graph_rows[rng.randrange(42)])
        second = list(graph_rows[rng.randrange(42)])
        rng.shuffle(first)
        rng.shuffle(second)
        for slots in (1, 2):
            timer = gen_schedule.PassTimer()
            for slot in range(slots):
                timer.run(slot, first)
            base = timer.next_start
            for slot in range(slots):
                timer.run(slot, second)
            stalls = timer.next_start - base - slots * 2 * len(second)
            assert gen_schedule.transition_cost(first, second, slots) == stalls


def test_cycles_per_iteration():
    layers = model.schedule()
    natural = [(row, tuple(cols)) for row, cols in enumerate(gen_schedule.row_columns(model.base_graph()))]
    pair = gen_schedule.iteration_cycles(layers)
    alone = gen_schedule.iteration_cycles(layers, slots=1)
    print(f"cycles per slot-iteration at R = 42: two slots {pair}, one slot {alone}")
    assert 2 * sum(len(cols) for _, cols in layers) == gen_schedule.IDEAL_PER_ITERATION
    assert gen_schedule.IDEAL_PER_ITERATION <= pair <= gen_schedule.iteration_cycles(natural)
    assert alone <= gen_schedule.iteration_cycles(natural, slots=1)


# CRC and encoder

def test_crc24b_matches_py3gpp():
    from py3gpp import nrCRCEncode
    rng = np.random.default_rng(1)
    for length in (1, 24, 25, 100, 936):
        bits = rng.integers(0, 2, length)
        coded = nrCRCEncode(bits.copy(), "24B")[:, 0]
        expected = int("".join(str(int(b)) for b in coded[length:]), 2)
        assert model.crc24b(list(bits)) == expected
        assert model.crc_ok(list(bits) + [int(b) for b in coded[length:]])


@pytest.mark.parametrize("z", [3, 13, 48, 52, 96])
def test_codeblock_carries_crc_and_codeword(z):
    info, llrs = model.make_codeblock(z, 42, None, seed=z)
    assert len(info) == 10 * z and model.crc_ok(info)
    assert model.syndrome_ok(z, model.encode(z, info))
    assert sorted(llrs) == list(range(2, 52))
    again = model.make_codeblock(z, 42, None, seed=z)
    assert again == (info, llrs)


def test_encoder_matches_py3gpp():
    from py3gpp import nrLDPCEncode
    for z in (72, 80, 88, 96):
        info, _ = model.make_codeblock(z, 42, None, seed=z)
        reference = nrLDPCEncode(np.array(info, dtype=np.int8).reshape(-1, 1), 2)[:, 0]
        assert np.array_equal(model.encode(z, info)[2 * z:], reference)
    for z in model.LIFTING_SIZES:
        info = list(np.random.default_rng(z).integers(0, 2, 10 * z))
        assert model.syndrome_ok(z, model.encode(z, info))


def test_corrupt_flips_signs():
    plain = model.make_codeblock(40, 10, None, seed=3)[1]
    broken = model.make_codeblock(40, 10, None, seed=3, corrupt=17)[1]
    flips = sum((a < 0) != (b < 0) for col in plain for a, b in zip(plain[col], broken[col]))
    assert flips == 17


# Decoder

def test_noise_free_codewords_terminate_after_two_iterations():
    # Iteration 1 reads the punctured columns as 0, so a codeword whose columns 0
    # and 1 hold ones sees a parity fault there and stops after iteration 2.
    for z in model.LIFTING_SIZES:
        info, llrs = model.make_codeblock(z, 42, None, seed=z + 1)
        result = model.decode(z, 42, llrs, 8, True)
        assert result == (info, 2, True), f"Z = {z}: {result.iterations} iterations"


def test_zero_codeword_terminates_after_one_iteration():
    for z, rows in ((3, 4), (48, 20), (96, 42)):
        llrs = {col: [31] * z for col in range(2, 10 + rows)}
        assert model.decode(z, rows, llrs, 8, True) == ([0] * 10 * z, 1, True)
        assert model.decode(z, rows, llrs, 1, True) == ([0] * 10 * z, 1, True)
        assert model.decode(z, rows, llrs, 5, False) == ([0] * 10 * z, 5, False)


def test_parity_fault_alone_blocks_early_termination():
    # A saturated wrong LLR on a degree-1 column outweighs its one C2V (at most
    # 29), so that check stays unsatisfied while no hard decision changes.
    z, rows = 16, 8
    llrs = {col: [31] * z for col in range(2, 10 + rows)}
    llrs[15][3] = -32
    result = model.decode(z, rows, llrs, 6, True)
    assert result == ([0] * 10 * z, 6, False)
    assert tuple(result) == scalar_decode(z, rows, llrs, 6, True)


def test_change_alone_blocks_early_termination():
    # This codeblock has an iteration (the sixth) that flips a hard decision
    # while every check it reads is satisfied.
    _, llrs = model.make_codeblock(12, 4, 2.0, 7)
    result = model.decode(12, 4, llrs, 15, True)
    assert tuple(result) == scalar_decode(12, 4, llrs, 15, True)
    assert result.iterations == 9 and result.early


@pytest.mark.parametrize("z,rows,snr,corrupt", [(5, 4, 3.0, 0), (8, 42, -3.0, 0), (13, 9, 0.0, 2),
                                                (20, 6, 6.0, 40), (36, 30, -2.5, 0)])
def test_decoder_matches_scalar_steps(z, rows, snr, corrupt):
    for seed in range(3):
        _, llrs = model.make_codeblock(z, rows, snr, seed, corrupt=corrupt)
        for cap, early_term in ((15, True), (3, False)):
            result = model.decode(z, rows, llrs, cap, early_term)
            expected = scalar_decode(z, rows, llrs, cap, early_term)
            print(f"Z={z} R={rows} seed={seed}: {result.iterations} iterations, early {result.early}")
            assert tuple(result) == expected


def test_decoder_agrees_with_py3gpp_where_both_converge():
    from py3gpp import nrLDPCDecode
    both = 0
    for z in (72, 96):
        for seed in range(4):
            info, llrs = model.make_codeblock(z, 42, -3.5, seed)
            ours = model.decode(z, 42, llrs, 15, True).bits
            soft = np.concatenate([np.array(llrs[col]) for col in range(2, 52)]) / 4.0
            theirs = [int(b) for b in nrLDPCDecode(soft.reshape(-1, 1), 2, 15)[0][:, 0]]
            if model.crc_ok(ours) and model.crc_ok(theirs):
                both += 1
                assert ours == theirs == info
    print(f"{both} of 8 codeblocks converged in both decoders")
    assert both >= 4


@pytest.mark.parametrize("rows,snr,corrupt", [(42, 2.0, 1200), (4, 6.0, 30)])
def test_corrupted_codeblock_fails_crc(rows, snr, corrupt):
    for seed in range(2):
        info, llrs = model.make_codeblock(96, rows, snr, seed, corrupt=corrupt)
        result = model.decode(96, rows, llrs, 15, True)
        assert not result.early and result.iterations == 15
        assert not model.crc_ok(result.bits)


# Port formats

def lanes(word, count, width):
    values = [(word >> (width * i)) & ((1 << width) - 1) for i in range(count)]
    return [v - (1 << width) if width > 1 and v >> (width - 1) else v for v in values]


def test_ingress_words():
    z, rows = 52, 5
    _, llrs = model.make_codeblock(z, rows, 1.0, 4)
    words = model.ingress_words(z, rows, llrs, cb_id=9, iter_limit=7, deadline=0xABCDEF)
    per_column = 4
    assert len(words) == (rows + 8) * per_column
    assert [w["sop"] for w in words].count(1) == 1 and words[0]["sop"] == 1
    assert [w["eop"] for w in words].count(1) == 1 and words[-1]["eop"] == 1
    desc = words[0]["desc"]
    assert desc & 0x7F == z and (desc >> 7) & 0x3F == rows and (desc >> 13) & 0xF == 7
    assert (desc >> 17) & 0x3F == 9 and desc >> 24 == 0xABCDEF and (desc >> 23) & 1 == 0
    column = sum((lanes(w["llr"], 16, 6) for w in words[per_column:2 * per_column]), [])
    assert column[:z] == llrs[3] and column[z:] == [0] * (64 - z)


def test_egress_and_expiry_records():
    z = 13
    bits = [random.Random(2).randrange(2) for _ in range(10 * z)]
    record = model.egress_record(z, bits, cb_id=33, ack=True, expired=False, early=True, iterations=4,
                                 retx=True, core=2)
    assert len(record) == 2
    assert lanes(record[0]["data"], 128, 1) + lanes(record[1]["data"], 2, 1) == bits
    assert record[1]["data"] >> 2 == 0
    assert all(beat["status"] == 33 | 1 << 6 | 1 << 8 | 4 << 9 | 2 << 13 | 1 << 15 for beat in record)
    assert (record[0]["sop"], record[0]["eop"], record[1]["sop"], record[1]["eop"]) == (1, 0, 0, 1)
    assert len(model.egress_record(64, [1] * 640, 1, True, False, False, 1, False)) == 5
    assert model.expiry_record(5) == [{"data": 0, "sop": 1, "eop": 1, "status": 5 | 1 << 7}]


def test_core_load_and_readout_beats():
    # check the large class halves
    z, rows = 96, 6
    _, llrs = model.make_codeblock(z, rows, 0.0, 5)
    beats = model.core_load_beats(z, rows, llrs)
    order = model.load_order(rows)
    assert len(beats) == 2 * (rows + 8) and len(order) == rows + 8
    for position, col in enumerate(order):
        for half in (0, 1):
            assert lanes(beats[2 * position + half], 48, 6) == llrs[col][half::2]

    # check the small class pair with an empty half
    z = 24
    _, first = model.make_codeblock(z, rows, 0.0, 6)
    _, second = model.make_codeblock(z, rows, 0.0, 7)
    paired = model.core_load_beats(z, rows, first, second)
    single = model.core_load_beats(z, rows, first)
    for position, col in enumerate(order):
        assert lanes(paired[2 * position], 48, 6) == first[col] + [0] * 24
        assert lanes(paired[2 * position + 1], 48, 6) == second[col] + [0] * 24
        assert single[2 * position + 1] == 0

    # check the read-out beats
    bits = [random.Random(3).randrange(2) for _ in range(960)]
    out = model.core_readout_beats(96, bits)
    assert len(out) == 20 and lanes(out[3], 48, 1) == bits[97:192:2]
    small = model.core_readout_beats(24, bits[:240])
    assert len(small) == 10 and small[2] == model._pack(bits[48:72], 1)


def test_core_header_and_readout_status():
    header = model.core_header_desc(1, 24, 42, 9, 5, id1=6, half1=True, early_term=True, cap1=3)
    assert header & 3 == 3 and (header >> 2) & 0x7F == 24 and (header >> 9) & 0x3F == 42
    assert (header >> 15) & 0xF == 9 and (header >> 19) & 0x3F == 5 and (header >> 25) & 0x3F == 6
    assert (header >> 31) & 7 == 7 and (header >> 34) & 0xF == 3 and header >> 38 == 0
    statuses = model.core_readout_status(96, 12, 6, True, slot=1)
    assert len(statuses) == 20
    assert statuses[0] == 12 | 6 << 6 | 1 << 10 | 1 << 11 | 96 << 14 | 1 << 21
    assert statuses[19] == 12 | 6 << 6 | 1 << 10 | 1 << 12 | 1 << 13 | 96 << 14 | 1 << 21
    small = model.core_readout_status(24, 7, 2, False, half=1)
    assert len(small) == 10 and all((s >> 13) & 1 for s in small)
