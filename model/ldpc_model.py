# Sardonyx-LDPC reference model

import math
import sys
from collections import namedtuple
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import gen_schedule  # noqa: E402

LIFTING_SIZES = list(gen_schedule.LIFTING_SIZES)
shift_set = gen_schedule.shift_set
base_graph = gen_schedule.base_graph

INFO_COLUMNS = 10
CRC_BITS = 24
CRC24B_POLY = 0x1800063
LLR_MIN = -32
LLR_MAX = 31
POSTERIOR_MIN = -128
POSTERIOR_MAX = 127
MAGNITUDE_MAX = 31
OFFSET = 2
SMALL_CLASS_MAX = 48
LANES = 48
INGRESS_LANES = 16
EGRESS_WIDTH = 128

Result = namedtuple("Result", "bits iterations early")

_graph = None
_layers = None


def _graph_and_layers():
    global _graph, _layers
    if _layers is None:
        _graph = gen_schedule.base_graph()
        _layers = gen_schedule.schedule()
    return _graph, _layers


def schedule():
    """Layers in schedule order as [(row, (col, ...)), ...]."""
    return list(_graph_and_layers()[1])


def load_order(rows=42):
    return [col for col in gen_schedule.load_order(schedule()) if col <= 9 + rows]


def _check_size(z, rows):
    if z not in LIFTING_SIZES:
        raise ValueError(f"Z = {z} is not a lifting size up to {LIFTING_SIZES[-1]}")
    if not 4 <= rows <= 42:
        raise ValueError(f"R = {rows} is outside 4..42")


# CRC24B

def crc24b(bits):
    remainder = 0
    for bit in bits:
        top = (remainder >> 23) & 1
        remainder = (remainder << 1) & 0xFFFFFF
        if top ^ (int(bit) & 1):
            remainder ^= CRC24B_POLY & 0xFFFFFF
    return remainder


def crc_ok(bits):
    return crc24b(bits) == 0


# Encoder

def _rotate(vector, shift):
    # Check k of a circulant with shift S meets variable (k + S) mod Z of its column.
    return np.roll(vector, -shift)


def encode(z, info_bits):
    """Full codeword of base graph 2 at lifting z, columns 0..51, as an array of 52z bits."""
    graph, _ = _graph_and_layers()
    set_index = shift_set(z)
    info = np.asarray(info_bits, dtype=np.uint8).reshape(INFO_COLUMNS, z)
    code = np.zeros((gen_schedule.COLUMNS, z), dtype=np.uint8)
    code[:INFO_COLUMNS] = info

    def shift(row, col):
        return graph[(row, col)][set_index] % z

    def row_sum(row, known):
        total = np.zeros(z, dtype=np.uint8)
        for col in known:
            if (row, col) in graph:
                total ^= _rotate(code[col], shift(row, col))
        return total

    # solve the first parity column from the sum of rows 0..3
    core = range(gen_schedule.CORE_ROWS)
    parity_cols = range(INFO_COLUMNS, INFO_COLUMNS + gen_schedule.CORE_ROWS)
    syndrome = np.zeros(z, dtype=np.uint8)
    for row in core:
        syndrome ^= row_sum(row, range(INFO_COLUMNS))
    weights = {}
    for row in core:
        for col in parity_cols:
            if (row, col) in graph:
                weights.setdefault(col, []).append(shift(row, col))
    lone = [col for col, shifts in weights.items() if len(shifts) % 2 == 1]
    if len(lone) != 1:
        raise RuntimeError("base graph 2 has no single odd-weight parity column in rows 0..3")
    first_parity = lone[0]
    odd_shift = [s for s in set(weights[first_parity]) if weights[first_parity].count(s) % 2 == 1]
    code[first_parity] = np.roll(syndrome, odd_shift[0])
    known = set(range(INFO_COLUMNS)) | {first_parity}

    # solve each remaining row that has one unknown column
    pending = list(range(gen_schedule.ROWS))
    while pending:
        for row in pending:
            unknown = [col for (r, col) in graph if r == row and col not in known]
            if len(unknown) <= 1:
                break
        else:
            raise RuntimeError("encoder found no row with a single unknown column")
        pending.remove(row)
        if unknown:
            col = unknown[0]
            code[col] = np.roll(row_sum(row, known), shift(row, col))
            known.add(col)
    return code.reshape(-1)


def syndrome_ok(z, codeword, rows=42):
    graph, _ = _graph_and_layers()
    set_index = shift_set(z)
    code = np.asarray(codeword, dtype=np.uint8).reshape(gen_schedule.COLUMNS, z)
    for row in range(rows):
        total = np.zeros(z, dtype=np.uint8)
        for (r, col), values in graph.items():
            if r == row:
                total ^= _rotate(code[col], values[set_index] % z)
        if total.any():
            return False
    return True


# Channel

def quantize_llr(values):
    return np.clip(np.rint(np.asarray(values) * 4), LLR_MIN, LLR_MAX).astype(int)


def make_codeblock(z, rows, snr_db, seed, corrupt=0):
    _check_size(z, rows)
    rng = np.random.default_rng(seed)

    # draw the payload and attach CRC24B
    payload = [int(bit) for bit in rng.integers(0, 2, INFO_COLUMNS * z - CRC_BITS)]
    remainder = crc24b(payload)
    info_bits = payload + [(remainder >> (CRC_BITS - 1 - i)) & 1 for i in range(CRC_BITS)]

    # encode, modulate and add noise
    code = encode(z, info_bits).reshape(gen_schedule.COLUMNS, z)
    sent = code[2:10 + rows].astype(float)
    symbols = 1.0 - 2.0 * sent
    if snr_db is None or math.isinf(snr_db):
        llr = np.where(symbols > 0, LLR_MAX, LLR_MIN)
    else:
        sigma2 = 1.0 / (2.0 * 10.0 ** (snr_db / 10.0))
        received = symbols + rng.normal(0.0, math.sqrt(sigma2), symbols.shape)
        llr = quantize_llr(2.0 * received / sigma2)

    # flip the sign of a few LLRs to force failures
    if corrupt:
        flat = llr.reshape(-1)
        picks = rng.choice(np.flatnonzero(flat), size=corrupt, replace=False)
        flat[picks] = np.clip(-flat[picks], LLR_MIN, LLR_MAX)

    llrs = {col: [int(v) for v in llr[col - 2]] for col in range(2, 10 + rows)}
    return info_bits, llrs


# Decoder

class _Plan:
    """Gather indices of every active row, in schedule order, for one Z and R."""

    def __init__(self, z, rows):
        graph, layers = _graph_and_layers()
        set_index = shift_set(z)
        lanes = np.arange(z)
        self.rows = []
        for row, cols in layers:
            if row >= rows:
                continue
            index = np.stack([col * z + (lanes + graph[(row, col)][set_index]) % z for col in cols])
            self.rows.append(index)


_plans = {}


def _plan(z, rows):
    key = (z, rows)
    if key not in _plans:
        _plans[key] = _Plan(z, rows)
    return _plans[key]


def decode(z, rows, llrs, cap, early_term):
    _check_size(z, rows)
    cap = max(1, int(cap))
    plan = _plan(z, rows)

    # load the posteriors, punctured columns at zero
    posterior = np.zeros(gen_schedule.COLUMNS * z, dtype=np.int16)
    for col in range(2, 10 + rows):
        values = np.asarray(llrs[col], dtype=np.int16)
        if values.shape != (z,) or values.min() < LLR_MIN or values.max() > LLR_MAX:
            raise ValueError(f"column {col} needs {z} LLRs in {LLR_MIN}..{LLR_MAX}")
        posterior[col * z:(col + 1) * z] = values

    # C2V of each row as min1', min2', idx and the sign of each position
    c2v = []
    for index in plan.rows:
        zeros = np.zeros(z, dtype=np.int16)
        c2v.append((zeros, zeros, np.zeros(z, dtype=np.int64), np.zeros(index.shape, dtype=bool)))

    iterations = 0
    early = False
    while True:
        iterations += 1
        fault = False
        change = False
        for number, index in enumerate(plan.rows):
            degree = index.shape[0]
            positions = np.arange(degree)[:, None]
            read = posterior[index]
            min1_old, min2_old, idx_old, sign_old = c2v[number]

            # expand the old C2V and form V2C
            magnitude_old = np.where(positions == idx_old, min2_old, min1_old)
            c2v_old = np.where(sign_old, -magnitude_old, magnitude_old)
            v2c = np.clip(read - c2v_old, POSTERIOR_MIN, POSTERIOR_MAX)

            # find the two minima and the signs
            magnitude = np.minimum(np.abs(v2c), MAGNITUDE_MAX)
            sign = v2c < 0
            idx = np.argmin(magnitude, axis=0)
            min1 = np.take_along_axis(magnitude, idx[None, :], axis=0)[0]
            others = np.where(positions == idx, MAGNITUDE_MAX + 1, magnitude)
            min2 = others.min(axis=0)
            min1 = np.maximum(min1 - OFFSET, 0).astype(np.int16)
            min2 = np.maximum(min2 - OFFSET, 0).astype(np.int16)

            # new C2V and posterior
            parity = np.logical_xor.reduce(sign, axis=0)
            magnitude_new = np.where(positions == idx, min2, min1)
            c2v_sign = sign ^ parity
            c2v_new = np.where(c2v_sign, -magnitude_new, magnitude_new)
            written = np.clip(v2c + c2v_new, POSTERIOR_MIN, POSTERIOR_MAX).astype(np.int16)
            c2v[number] = (min1, min2, idx, c2v_sign)

            # record the termination flags
            hard_read = read < 0
            if not fault and np.logical_xor.reduce(hard_read, axis=0).any():
                fault = True
            if not change and ((written < 0) != hard_read).any():
                change = True
            posterior[index] = written

        if early_term and not fault and not change:
            early = True
            break
        if iterations >= cap:
            break

    bits = [int(b) for b in (posterior[:INFO_COLUMNS * z] < 0)]
    return Result(bits, iterations, early)


# Top-level ports

def _pack(values, width):
    word = 0
    mask = (1 << width) - 1
    for lane, value in enumerate(values):
        word |= (int(value) & mask) << (width * lane)
    return word


def descriptor(z, rows, cb_id, iter_limit, deadline):
    return (z & 0x7F) | (rows & 0x3F) << 7 | (iter_limit & 0xF) << 13 | (cb_id & 0x3F) << 17 \
        | (deadline & 0xFFFFFF) << 24


def ingress_words(z, rows, llrs, cb_id, iter_limit, deadline):
    _check_size(z, rows)
    desc = descriptor(z, rows, cb_id, iter_limit, deadline)
    per_column = -(-z // INGRESS_LANES)
    words = []
    for col in range(2, 10 + rows):
        values = list(llrs[col]) + [0] * (per_column * INGRESS_LANES - z)
        for k in range(per_column):
            words.append({
                "sop": 0,
                "eop": 0,
                "desc": desc,
                "llr": _pack(values[k * INGRESS_LANES:(k + 1) * INGRESS_LANES], 6),
            })
    words[0]["sop"] = 1
    words[-1]["eop"] = 1
    return words


def egress_status(cb_id, ack, expired, early, iterations, retx, core=0):
    return (cb_id & 0x3F) | int(bool(ack)) << 6 | int(bool(expired)) << 7 | int(bool(early)) << 8 \
        | (iterations & 0xF) << 9 | (core & 0x3) << 13 | int(bool(retx)) << 15


def egress_record(z, bits, cb_id, ack, expired, early, iterations, retx, core=0):
    if len(bits) != INFO_COLUMNS * z:
        raise ValueError(f"a record carries {INFO_COLUMNS * z} bits")
    status = egress_status(cb_id, ack, expired, early, iterations, retx, core)
    count = -(-len(bits) // EGRESS_WIDTH)
    record = []
    for k in range(count):
        record.append({
            "data": _pack(bits[k * EGRESS_WIDTH:(k + 1) * EGRESS_WIDTH], 1),
            "sop": int(k == 0),
            "eop": int(k == count - 1),
            "status": status,
        })
    return record


def expiry_record(cb_id, retx=False):
    status = egress_status(cb_id, ack=False, expired=True, early=False, iterations=0, retx=retx)
    return [{"data": 0, "sop": 1, "eop": 1, "status": status}]


# Core ports

def is_small(z):
    return z <= SMALL_CLASS_MAX


def core_lanes(z):
    return z if is_small(z) else z // 2


def core_lane_mask(z):
    return (1 << core_lanes(z)) - 1


def core_header_desc(slot, z, rows, cap, id0, id1=0, half0=True, half1=False, early_term=True, cap1=0):
    return (slot & 1) | 1 << 1 | (z & 0x7F) << 2 | (rows & 0x3F) << 9 | (cap & 0xF) << 15 \
        | (id0 & 0x3F) << 19 | (id1 & 0x3F) << 25 | int(bool(half0)) << 31 \
        | int(bool(half1)) << 32 | int(bool(early_term)) << 33 | (cap1 & 0xF) << 34


def core_beat_desc(slot):
    return slot & 1


def _half_lanes(z, values, half):
    if values is None:
        return [0] * LANES
    values = list(values)
    if is_small(z):
        lanes = values
    else:
        lanes = values[half::2]
    return lanes + [0] * (LANES - len(lanes))


def core_load_beats(z, rows, llrs_half0, llrs_half1=None):
    _check_size(z, rows)
    if llrs_half1 is not None and not is_small(z):
        raise ValueError("only the small class carries a second codeblock")
    beats = []
    for col in load_order(rows):
        if is_small(z):
            halves = (_half_lanes(z, llrs_half0[col], 0),
                      _half_lanes(z, None if llrs_half1 is None else llrs_half1[col], 1))
        else:
            halves = (_half_lanes(z, llrs_half0[col], 0), _half_lanes(z, llrs_half0[col], 1))
        beats.extend(_pack(lanes, 6) for lanes in halves)
    return beats


def core_readout_beats(z, bits):
    if len(bits) != INFO_COLUMNS * z:
        raise ValueError(f"a codeblock has {INFO_COLUMNS * z} decoded bits")
    beats = []
    for col in range(INFO_COLUMNS):
        column = list(bits[col * z:(col + 1) * z])
        if is_small(z):
            beats.append(_pack(column, 1))
        else:
            beats.append(_pack(column[0::2], 1))
            beats.append(_pack(column[1::2], 1))
    return beats


def core_readout_status(z, cb_id, iterations, early, half=0, slot=0):
    """cb_out_status of each read-out beat of one codeblock."""
    count = INFO_COLUMNS if is_small(z) else 2 * INFO_COLUMNS
    statuses = []
    for k in range(count):
        beat_half = half if is_small(z) else k & 1
        statuses.append((cb_id & 0x3F) | (iterations & 0xF) << 6 | int(bool(early)) << 10
                        | int(k == 0) << 11 | int(k == count - 1) << 12 | beat_half << 13
                        | (z & 0x7F) << 14 | (slot & 1) << 21)
    return statuses
