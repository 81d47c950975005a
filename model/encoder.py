"""Encoder model at the level of blocks and output beats.

It holds the symbol memory as one numpy row per intermediate symbol, runs the
loaded operation program on it, checks the result against a direct solve of
A * C = D, and sends the source symbols and then the repair symbols as
256-bit beats with the FEC payload ID. Cycles are not modelled.
"""

import dataclasses
from dataclasses import dataclass

import numpy as np

import gf256
import program
import raptorq

BEAT_BYTES = 32
ESI_LIMIT = 1 << 24


@dataclass(frozen=True)
class BlockSetup:
    """One committed parameter set, in the terms of the register map."""

    k: int
    k_prime: int
    beats: int
    repair_count: int
    first_isi: int
    program_base: int
    program_length: int
    sbn_start: int = 0
    sbn_load: bool = False
    p1: int = None

    @property
    def code(self):
        return raptorq.block_code(self.k_prime, self.p1)

    @property
    def groups(self):
        return -(-self.beats // 4)

    @property
    def symbol_bytes(self):
        return self.beats * BEAT_BYTES

    @property
    def source_beats(self):
        return self.k * self.beats

    def validate(self):
        """The commit checks of the register map, section APB errors."""
        code = self.code
        problems = []
        if not 0 < self.k <= self.k_prime:
            problems.append("K must be 1 to K'")
        if not 4 <= self.beats <= 32:
            problems.append("B must be 4 to 32")
        if code.w + code.p != code.l:
            problems.append("W + P must equal K' + S + H")
        if code.l * self.groups > 512:
            problems.append("L * G exceeds 512")
        if code.p1 < code.p or code.w < 2:
            problems.append("P1 or W out of range")
        if self.program_length == 0 or self.program_base + self.program_length > program.PROGRAM_CAPACITY:
            problems.append("program outside the operation memories")
        if self.k <= self.first_isi < self.k_prime:
            problems.append("FIRST_ISI is a padding ISI")
        if self.first_isi >= ESI_LIMIT or not 0 <= self.sbn_start < 256:
            problems.append("FIRST_ISI or SBN_START out of range")
        if problems:
            raise ValueError(f"invalid block {self}: {', '.join(problems)}")

    def register_words(self):
        """BLOCK_SIZE, PRECODE0 to PRECODE2, SYMBOL, REPAIR_COUNT, FIRST_ISI,
        PROGRAM, SBN_START and COMMIT, in that order."""
        code = self.code
        return [
            self.k | self.k_prime << 16,
            code.s | code.h << 16,
            code.w | code.p << 16,
            code.p1 | code.j << 16,
            self.beats,
            self.repair_count,
            self.first_isi,
            self.program_base | self.program_length << 16,
            self.sbn_start,
            1 | int(self.sbn_load) << 1,
        ]


def setup_from_register_words(words):
    k_prime = (words[0] >> 16) & 0x3FF
    setup = BlockSetup(
        k=words[0] & 0x3FF,
        k_prime=k_prime,
        beats=words[4] & 0x3F,
        repair_count=words[5] & 0xFFFFFF,
        first_isi=words[6] & 0xFFFFFF,
        program_base=words[7] & 0x7FF,
        program_length=(words[7] >> 16) & 0xFFF,
        sbn_start=words[8] & 0xFF,
        sbn_load=bool(words[9] & 2),
    )
    # P1 may differ from the RFC's value, as the commit check allows
    p1 = words[3] & 0x3FF
    if p1 != raptorq.block_code(k_prime).p1:
        setup = dataclasses.replace(setup, p1=p1)
    code = setup.code
    expected = [code.s | code.h << 16, code.w | code.p << 16, code.p1 | code.j << 16]
    if words[1:4] != expected:
        raise ValueError(f"PRECODE registers do not match K' = {k_prime}")
    if not words[9] & 1:
        raise ValueError("COMMIT bit 0 must be set")
    return setup


def repair_isis(k, k_prime, first_isi, count):
    """ISIs from FIRST_ISI upward with the padding ISIs K to K'-1 skipped."""
    isis = []
    isi = first_isi
    while len(isis) < count:
        if k <= isi < k_prime:
            isi = k_prime
        isis.append(isi)
        isi += 1
    return isis


def esi_of(isi, k, k_prime):
    if isi < k:
        return isi
    if isi < k_prime:
        raise ValueError(f"ISI {isi} is a padding symbol and has no ESI")
    return isi - (k_prime - k)


def build_d(code, k, source):
    """Symbol memory at the start of the solve: row r holds D[r]."""
    memory = np.zeros((code.l, source.shape[1]), dtype=np.uint8)
    first = code.s + code.h
    memory[first:first + k] = source
    return memory


def symbol_beats(symbol, sbn, esi):
    """Beats of one encoding symbol as (tlast, tuser, tdata) with tdata an int."""
    beats = []
    count = len(symbol) // BEAT_BYTES
    for j in range(count):
        data = int.from_bytes(bytes(symbol[j * BEAT_BYTES:(j + 1) * BEAT_BYTES]), "little")
        beats.append((int(j == count - 1), sbn << 24 | esi, data))
    return beats


@dataclass
class BlockResult:
    beats: list
    intermediate: np.ndarray
    repair_isis: list


def encode_block(tables, setup, operations, source, sbn):
    """Run one block and return its output beats.

    source is a K x T array of bytes. operations is the block's program as
    the sequencer runs it (PROGRAM.BASE to BASE + LENGTH - 1).
    """
    setup.validate()
    code = setup.code
    if source.shape != (setup.k, setup.symbol_bytes):
        raise ValueError("source block has the wrong shape")

    memory = build_d(code, setup.k, source)
    d_start = memory.copy()
    program.run(memory, operations)

    # in-place result against a direct solve
    matrix = raptorq.constraint_matrix(tables, code)
    direct = gf256.solve(matrix, d_start)
    if not np.array_equal(memory, direct):
        raise AssertionError(f"program result differs from the direct solve for K' = {setup.k_prime}")

    # re-encoding ISIs below K' gives the source and the zero padding back
    for isi in range(code.k_prime):
        symbol = raptorq.encode_symbol(memory, raptorq.isi_neighbours(tables, code, isi))
        wanted = source[isi] if isi < setup.k else np.zeros(setup.symbol_bytes, dtype=np.uint8)
        if not np.array_equal(symbol, wanted):
            raise AssertionError(f"re-encoded ISI {isi} differs from D for K' = {setup.k_prime}")

    beats = []
    for index in range(setup.k):
        beats += symbol_beats(source[index], sbn, index)
    isis = repair_isis(setup.k, setup.k_prime, setup.first_isi, setup.repair_count)
    for isi in isis:
        esi = esi_of(isi, setup.k, setup.k_prime)
        if esi >= ESI_LIMIT:
            raise ValueError(f"ESI {esi} does not fit 24 bits")
        symbol = raptorq.encode_symbol(memory, raptorq.isi_neighbours(tables, code, isi))
        beats += symbol_beats(symbol, sbn, esi)
    return BlockResult(beats, memory, isis)


def program_operations(operation_words, base, length):
    """Operations BASE to BASE + LENGTH - 1 of the 2,048-entry program memory."""
    return [program.decode_word(operation_words[n]) for n in range(base, base + length)]


def run_case(tables, setups, operation_words, source_beats):
    """Expected output beats of a sequence of blocks, one commit per block.

    source_beats holds every source beat as an int, block after block. The
    SBN starts at 0 after reset and counts up by one per block, and a commit
    with SBN_LOAD makes the block start at SBN_START.
    """
    beats = []
    sbns = []
    sbn = 0
    position = 0
    for setup in setups:
        if setup.sbn_load:
            sbn = setup.sbn_start
        count = setup.source_beats
        chunk = source_beats[position:position + count]
        if len(chunk) != count:
            raise ValueError("source beats run out")
        position += count
        raw = b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in chunk)
        source = np.frombuffer(raw, dtype=np.uint8).reshape(setup.k, setup.symbol_bytes).copy()
        operations = program_operations(operation_words, setup.program_base, setup.program_length)
        beats += encode_block(tables, setup, operations, source, sbn).beats
        sbns.append(sbn)
        sbn = (sbn + 1) % 256
    if position != len(source_beats):
        raise ValueError("source beats left over")
    return beats, sbns
