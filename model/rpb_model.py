"""Transaction-level reference model of one Hassan-RPB port group."""

from dataclasses import dataclass, field

SEQUENCE_MODULUS = 4096
BLOCKS = 256
WORDS_PER_BLOCK = 8
MAX_TLP_DW = 1031
MAX_TLP_BLOCKS = 33
DESCRIPTOR_ENTRIES = 512
INITIALIZATION_CYCLES = 256
REPLAY_TIMEOUT_RESET = 3000
COUNTER_LIMIT = 0xFFFF

# ports, DW per beat and words of 128 bits per beat, by CONFIGURATION
GEOMETRY = {
    0: (1, 16, 4),
    1: (2, 8, 2),
    2: (4, 4, 1),
    3: (8, 2, 0.5),
}


def framing_dw(length, sequence):
    return (length & 0x7FF) | ((sequence & 0xFFF) << 16)


def words_stored(configuration, length):
    """128-bit words a TLP of `length` DW takes in the pool.

    A port stores whole beats of its own width, and an x2 port pads a TLP
    that ends in the first half of a word to the whole word."""
    _, beat_dw, beat_words = GEOMETRY[configuration]
    beats = -(-length // beat_dw)
    if beat_words < 1:
        return -(-beats // 2)
    return beats * beat_words


@dataclass
class Tlp:
    sequence: int
    dws: list
    first_word: int
    last_word: int


@dataclass
class EgressRecord:
    sequence: int
    dws: list
    replay: bool


@dataclass
class Port:
    ackd_seq: int = SEQUENCE_MODULUS - 1
    next_transmit_seq: int = 0
    stored: list = field(default_factory=list)
    release_word: int = 0
    kept_block: int = None
    write_word: int = 0
    replay_num: int = 0
    timer: int = 0
    replay_pending: bool = False
    retrain_wait: bool = False
    link_up: bool = True
    link_reset: bool = False
    egress: list = field(default_factory=list)


class PortGroup:
    """One partition with its share of the top: ports, pool, ACK/NAK and timers."""

    def __init__(self, configuration=0, replay_timeout=REPLAY_TIMEOUT_RESET):
        self.replay_timeout = replay_timeout
        self.malformed = 0
        self.dllp_dropped = 0
        self.retrain_requests = []
        self.cycle = 0
        self._apply_configuration(configuration)

    # configuration and reset
    def _apply_configuration(self, configuration):
        self.configuration = configuration
        self.port_count = GEOMETRY[configuration][0]
        self.window = DESCRIPTOR_ENTRIES // self.port_count
        self.ports = [Port() for _ in range(self.port_count)]
        self.initializing = INITIALIZATION_CYCLES

    def configure(self, configuration):
        """Write CONFIGURATION: every stored TLP is discarded and the group restarts."""
        link_state = [port.link_up for port in self.ports]
        self._apply_configuration(configuration)
        for port, up in zip(self.ports, link_state):
            port.link_up = up

    def core_reset(self):
        self.malformed = 0
        self.dllp_dropped = 0
        self._apply_configuration(self.configuration)

    # pool
    def blocks_held(self, number):
        """Blocks of the port's chain from its kept block to its write point.

        The link manager may hold one more block per port, the second block of
        a run, so this is the exact count only for a port with an empty chain."""
        port = self.ports[number]
        if port.kept_block is None and port.write_word == port.release_word:
            return 0
        first = port.release_word // WORDS_PER_BLOCK
        last = (port.write_word - 1) // WORDS_PER_BLOCK
        if port.kept_block is not None:
            first = port.kept_block
            last = max(last, port.kept_block)
        return last - first + 1

    @property
    def free_blocks(self):
        return BLOCKS - sum(self.blocks_held(number) for number in range(self.port_count))

    # ingress
    def ready(self, number):
        port = self.ports[number]
        return (
            self.initializing == 0
            and port.link_up
            and not port.link_reset
            and not port.replay_pending
            and not port.retrain_wait
            and len(port.stored) < self.window
            and self.free_blocks >= MAX_TLP_BLOCKS
        )

    def send_tlp(self, number, payload_dw, length=None, sequence=None, tag_errors=0, flag_errors=0):
        """Offer a TLP of `payload_dw` DW after its framing DW.

        Returns the TLP as stored, or None when ready is low at its start."""
        if not self.ready(number):
            return None
        port = self.ports[number]

        true_length = payload_dw + 1
        field_length = true_length if length is None else length
        if sequence is None:
            sequence = port.next_transmit_seq

        self.malformed += tag_errors + flag_errors
        if field_length < 2 or field_length > MAX_TLP_DW:
            self._count_malformed()
            field_length = min(max(field_length, 2), MAX_TLP_DW)
        if sequence != port.next_transmit_seq:
            self._count_malformed()
        self.malformed = min(self.malformed, COUNTER_LIMIT)

        # The length field rules: the TLP is stored with that many DW.
        dws = [framing_dw(field_length, sequence)]
        dws += [(number << 24 | port.next_transmit_seq << 12 | index) & 0xFFFFFFFF
                for index in range(1, field_length)]

        words = words_stored(self.configuration, field_length)
        tlp = Tlp(port.next_transmit_seq, dws, port.write_word, port.write_word + words - 1)
        port.stored.append(tlp)
        port.write_word += words
        port.next_transmit_seq = (port.next_transmit_seq + 1) % SEQUENCE_MODULUS
        port.egress.append(EgressRecord(tlp.sequence, dws, False))
        return tlp

    def _count_malformed(self):
        self.malformed += 1

    # DLLPs
    def _in_window(self, port, sequence):
        distance = (sequence - port.ackd_seq) % SEQUENCE_MODULUS
        return distance <= (port.next_transmit_seq - 1 - port.ackd_seq) % SEQUENCE_MODULUS

    def dllp(self, number, sequence, nak=False):
        """Offer an ACK or NAK DLLP; returns True when it is accepted."""
        port = self.ports[number]
        if port.link_reset or self.initializing or not self._in_window(port, sequence):
            self.dllp_dropped = min(self.dllp_dropped + 1, COUNTER_LIMIT)
            return False

        if sequence != port.ackd_seq:
            port.ackd_seq = sequence
            self._purge(port, sequence)
            port.replay_num = 0
            port.timer = 0
        if nak:
            self._counted_replay(number)
        return True

    def _purge(self, port, sequence):
        freed = (sequence - port.stored[0].sequence) % SEQUENCE_MODULUS + 1 if port.stored else 0
        last = port.stored[freed - 1]
        port.kept_block = last.last_word // WORDS_PER_BLOCK
        port.release_word = last.last_word + 1
        del port.stored[:freed]

    # replay, timer and retraining
    def _counted_replay(self, number):
        port = self.ports[number]
        if port.retrain_wait:
            return
        if port.replay_num == 3:
            port.replay_num = 0
            port.retrain_wait = True
            port.replay_pending = True
            self.retrain_requests.append((self.cycle, number))
            return
        port.replay_num += 1
        port.replay_pending = True
        self._try_replay(number)

    def _try_replay(self, number):
        port = self.ports[number]
        if not port.replay_pending or not port.link_up or port.retrain_wait:
            return
        for tlp in port.stored:
            port.egress.append(EgressRecord(tlp.sequence, tlp.dws, True))
        port.replay_pending = False
        port.timer = 0

    def _timer_runs(self, port):
        return (bool(port.stored) and port.link_up and not port.link_reset
                and not port.replay_pending and not port.retrain_wait)

    def tick(self, cycles=1):
        """Let `cycles` clock cycles pass."""
        while cycles > 0:
            step = cycles
            if self.initializing:
                step = min(step, self.initializing)
            for port in self.ports:
                if self._timer_runs(port):
                    step = min(step, self.replay_timeout - port.timer)
            cycles -= step
            self.cycle += step
            self.initializing = max(0, self.initializing - step)
            for number, port in enumerate(self.ports):
                if not self._timer_runs(port):
                    continue
                port.timer += step
                if port.timer >= self.replay_timeout:
                    port.timer = 0
                    self._counted_replay(number)

    def set_link_up(self, number, up):
        port = self.ports[number]
        was_up = port.link_up
        port.link_up = up
        if up and not was_up:
            port.retrain_wait = False
            if port.stored:
                port.replay_pending = True
            self._try_replay(number)

    def set_link_reset(self, number, asserted):
        port = self.ports[number]
        port.link_reset = asserted
        if asserted:
            fresh = Port(link_up=port.link_up, link_reset=True, egress=port.egress)
            self.ports[number] = fresh

    # observation
    def egress_sequences(self, number):
        return [(record.sequence, record.replay) for record in self.ports[number].egress]
