"""DPE reference model"""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1


class Unspecified(Exception):
    """The interface specification leaves this outcome free, so the model will not predict it."""


# SM4 block cipher (GB/T 32907)

SBOX = bytes.fromhex(
    "d690e9fecce13db716b614c228fb2c05"
    "2b679a762abe04c3aa44132649860699"
    "9c4250f491ef987a33540b43edcfac62"
    "e4b31ca9c908e89580df94fa758f3fa6"
    "4707a7fcf37317ba83593c19e6854fa8"
    "686b81b27164da8bf8eb0f4b70569d35"
    "1e240e5e6358d1a225227c3b01217887"
    "d40046579fd327524c3602e7a0c4c89e"
    "eabf8ad240c738b5a3f7f2cef96115a1"
    "e0ae5da49b341a55ad933230f58cb1e3"
    "1df6e22e8266ca60c02923ab0d534e6f"
    "d5db3745defd8e2f03ff6a726d6c5b51"
    "8d1baf92bbddbc7f11d95c411f105ad8"
    "0ac13188a5cd7bbd2d74d012b8e5b4b0"
    "8969974a0c96777e65b9f109c56ec684"
    "18f07dec3adc4d2079ee5f3ed7cb3948"
)

FK = (0xA3B1BAC6, 0x56AA3350, 0x677D9197, 0xB27022DC)
CK = tuple(
    int.from_bytes(bytes(((4 * i + j) * 7) & 0xFF for j in range(4)), "big") for i in range(32)
)


def rotl(word, count):
    return ((word << count) | (word >> (32 - count))) & MASK32


def tau(word):
    return int.from_bytes(bytes(SBOX[b] for b in word.to_bytes(4, "big")), "big")


def round_function(word):
    b = tau(word)
    return b ^ rotl(b, 2) ^ rotl(b, 10) ^ rotl(b, 18) ^ rotl(b, 24)


def key_function(word):
    b = tau(word)
    return b ^ rotl(b, 13) ^ rotl(b, 23)


def sm4_round_keys(key):
    """Return the 32 round keys of a 128-bit key given as an integer."""
    k = [((key >> (96 - 32 * i)) & MASK32) ^ FK[i] for i in range(4)]
    round_keys = []
    for i in range(32):
        new = k[i] ^ key_function(k[i + 1] ^ k[i + 2] ^ k[i + 3] ^ CK[i])
        k.append(new)
        round_keys.append(new)
    return round_keys


def sm4_encrypt_block(round_keys, block):
    x = [(block >> (96 - 32 * i)) & MASK32 for i in range(4)]
    for i in range(32):
        x.append(x[i] ^ round_function(x[i + 1] ^ x[i + 2] ^ x[i + 3] ^ round_keys[i]))
    return (x[35] << 96) | (x[34] << 64) | (x[33] << 32) | x[32]


def sm4_decrypt_block(round_keys, block):
    return sm4_encrypt_block(list(reversed(round_keys)), block)


# GHASH and SM4-GCM (NIST SP 800-38D)

GCM_R = 0xE1 << 120


def gf_multiply(x, y):
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ GCM_R if v & 1 else v >> 1
    return z


def ghash(h, blocks):
    y = 0
    for block in blocks:
        y = gf_multiply(y ^ block, h)
    return y


def bytes_to_blocks(data):
    """Split bytes into 128-bit integers, zero-padding the last block."""
    blocks = []
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        blocks.append(int.from_bytes(chunk.ljust(16, b"\0"), "big"))
    return blocks


def counter_block(iv, count):
    return (int.from_bytes(iv, "big") << 32) | (count & MASK32)


def gcm_encrypt(key, iv, aad, plaintext):
    """SM4-GCM with a 96-bit IV. Return (ciphertext, tag) as bytes."""
    round_keys = sm4_round_keys(int.from_bytes(key, "big"))
    h = sm4_encrypt_block(round_keys, 0)
    ciphertext = gcm_ctr(round_keys, iv, plaintext)
    return ciphertext, gcm_tag(round_keys, h, iv, aad, ciphertext)


def gcm_decrypt(key, iv, aad, ciphertext, tag):
    """Return (plaintext, tag_ok)."""
    round_keys = sm4_round_keys(int.from_bytes(key, "big"))
    h = sm4_encrypt_block(round_keys, 0)
    plaintext = gcm_ctr(round_keys, iv, ciphertext)
    return plaintext, gcm_tag(round_keys, h, iv, aad, ciphertext) == tag


def gcm_ctr(round_keys, iv, data):
    out = bytearray()
    for index, start in enumerate(range(0, len(data), 16)):
        chunk = data[start:start + 16]
        keystream = sm4_encrypt_block(round_keys, counter_block(iv, 2 + index)).to_bytes(16, "big")
        out += bytes(a ^ b for a, b in zip(chunk, keystream))
    return bytes(out)


def gcm_tag(round_keys, h, iv, aad, ciphertext):
    lengths = ((8 * len(aad)) << 64) | (8 * len(ciphertext))
    s = ghash(h, bytes_to_blocks(aad) + bytes_to_blocks(ciphertext) + [lengths])
    return (sm4_encrypt_block(round_keys, counter_block(iv, 1)) ^ s).to_bytes(16, "big")


# Field packing

def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def pack_header(interface, stream, slot, decrypt, first, last, tag, aad_length, blocks, reserved=0):
    return (interface | stream << 6 | slot << 14 | int(decrypt) << 20 | int(first) << 21
            | int(last) << 22 | tag << 23 | aad_length << 31 | blocks << 43 | reserved << 53)


def pack_out_side(interface, valid_bytes, aad=False, last=False, tag=False, mismatch=False, abort=False):
    return (int(aad) | int(last) << 1 | int(tag) << 2 | valid_bytes << 3 | int(mismatch) << 8
            | int(abort) << 9 | interface << 10)


def pack_completion(interface, tag, status, credit, stream):
    return interface | tag << 6 | status << 14 | int(credit) << 18 | stream << 19


# Model state

UNLOCKED, LOCKED, RUN, ERROR = 0, 1, 2, 3
ALLOWED_STATE_WRITES = {
    (UNLOCKED, LOCKED), (LOCKED, RUN), (LOCKED, UNLOCKED), (RUN, UNLOCKED),
    (RUN, ERROR), (LOCKED, ERROR), (ERROR, UNLOCKED),
}

RING_DONE, RING_ERROR, RING_NO_REGISTER = 0x00, 0x01, 0x02

DONE, NOT_RUN, WRONG_SLOT, NO_KEY, TAG_QUOTA, BANDWIDTH, MALFORMED = 0, 1, 2, 3, 4, 5, 6
STREAM_REJECT, ABORTED, CANCELLED, TAG_MISMATCH = 7, 8, 9, 10

TOKENS_PER_BLOCK = 256


@dataclass
class Slot:
    valid: bool = False
    generation: int = 0
    round_keys: list = field(default_factory=lambda: [0] * 32)
    h: int = 0


@dataclass
class Interface:
    state: int = UNLOCKED
    slot: int = 0
    epoch: int = 0
    rate: int = 0
    burst: int = 0
    tag_limit: int = 0
    tokens: int = 0
    last_edge: object = None
    issued: int = 0
    returns: list = field(default_factory=list)
    drain_set: set = field(default_factory=set)


@dataclass
class Stream:
    open: bool = False
    owner: int = 0
    epoch: int = 0
    slot: int = 0
    generation: int = 0
    aad_length: int = 0
    broken: bool = False
    iv: bytes = b""
    next_block: int = 0
    ghash: int = 0
    data_bytes: int = 0


@dataclass(eq=False)
class Request:
    number: int
    interface: int
    stream: int
    slot: int
    decrypt: bool
    first: bool
    last: bool
    tag: int
    aad_length: int
    blocks: int
    epoch: int
    status: object = None
    charged: bool = False
    admitted: bool = False
    plan: list = field(default_factory=list)
    consumed: int = 0
    produced: int = 0
    accepted: int = 0
    credit: bool = False
    finished: bool = False
    aad_seen: int = 0
    aad_beats: int = 0
    message: object = None


class DpeModel:
    """Transaction model of the DPE. Call the methods in time order."""

    def __init__(self):
        self.slots = [Slot() for _ in range(64)]
        self.interfaces = [Interface() for _ in range(64)]
        self.streams = [Stream() for _ in range(256)]
        self.requests = []
        self.input_queue = []
        self.output_queue = []
        self.completions = []
        self.next_completion = 0

    # key port

    def key_command(self, key_data):
        key = bits(key_data, 127, 0)
        slot = self.slots[bits(key_data, 133, 128)]
        command = bits(key_data, 135, 134)
        if command > 1:
            return
        if self.held():
            raise Unspecified("key command while requests are held")
        if command == 1:
            key = 0
        slot.round_keys = sm4_round_keys(key)
        slot.h = sm4_encrypt_block(slot.round_keys, 0)
        slot.generation += 1
        slot.valid = command == 0

    def load_key(self, slot, key, command=0):
        self.key_command(command << 134 | slot << 128 | key)

    # register ring

    def ring_write(self, address, data):
        if 0x40 <= address < 0x80:
            return self.write_state(address - 0x40, bits(data, 1, 0), bits(data, 13, 8))
        if 0x80 <= address < 0xC0:
            interface = self.interfaces[address - 0x80]
            if interface.state == RUN:
                return RING_ERROR
            interface.rate = bits(data, 7, 0)
            interface.burst = bits(data, 23, 8)
            interface.tokens = interface.burst * TOKENS_PER_BLOCK
            interface.last_edge = None
            return RING_DONE
        if 0xC0 <= address < 0x100:
            interface = self.interfaces[address - 0xC0]
            if interface.state == RUN:
                return RING_ERROR
            interface.tag_limit = bits(data, 7, 0)
            return RING_DONE
        if address in (0x00, 0x01, 0x10, 0x11, 0x13):
            return RING_ERROR
        if address == 0x12:
            self.slot_select = bits(data, 5, 0)
            return RING_DONE
        if address == 0x02:
            raise Unspecified("memory BIST is not modelled")
        return RING_NO_REGISTER

    def ring_read(self, address):
        if address == 0x00:
            return RING_DONE, 0x44504531
        if address in (0x10, 0x11):
            base = 32 * (address - 0x10)
            return RING_DONE, sum(int(self.slots[base + i].valid) << i for i in range(32))
        if address == 0x12:
            return RING_DONE, getattr(self, "slot_select", 0)
        if address == 0x13:
            return RING_DONE, self.slots[getattr(self, "slot_select", 0)].generation & 0xFF
        if 0x40 <= address < 0x80:
            interface = self.interfaces[address - 0x40]
            draining = self.draining(interface)
            return RING_DONE, interface.state | interface.slot << 8 | int(draining) << 16 | (interface.epoch & 0xFF) << 24
        if 0x80 <= address < 0x100:
            return RING_DONE, 0
        if address in (0x01, 0x02):
            raise Unspecified("STATUS and BIST reads depend on timing")
        return RING_NO_REGISTER, 0

    def draining(self, interface):
        interface.drain_set = {r for r in interface.drain_set if not r.finished}
        return bool(interface.drain_set)

    def write_state(self, index, state, slot):
        interface = self.interfaces[index]
        if state == interface.state:
            return RING_DONE
        if (interface.state, state) not in ALLOWED_STATE_WRITES:
            return RING_ERROR
        if (interface.state, state) == (LOCKED, RUN) and self.draining(interface):
            return RING_ERROR
        if interface.state == UNLOCKED:
            interface.slot = slot
        if interface.state == RUN:
            self.leave_run(index)
        interface.state = state
        return RING_DONE

    def configure(self, index, slot, rate, burst, tag_limit):
        """Write IF_QUOTA, IF_TAGS, then IF_STATE locked and run."""
        results = [
            self.ring_write(0x80 + index, rate | burst << 8),
            self.ring_write(0xC0 + index, tag_limit),
            self.ring_write(0x40 + index, LOCKED | slot << 8),
            self.ring_write(0x40 + index, RUN | slot << 8),
        ]
        if any(results):
            raise ValueError(f"configuration of interface {index} refused: {results}")

    # descriptor port

    def descriptor(self, header, iv=None, edge=None):
        """Accept one descriptor (header and, for a first-of-stream header, its IV). Return the request."""
        index = bits(header, 5, 0)
        interface = self.interfaces[index]
        request = Request(
            number=len(self.requests), interface=index, stream=bits(header, 13, 6),
            slot=bits(header, 19, 14), decrypt=bool(bits(header, 20, 20)),
            first=bool(bits(header, 21, 21)), last=bool(bits(header, 22, 22)),
            tag=bits(header, 30, 23), aad_length=bits(header, 42, 31), blocks=bits(header, 52, 43),
            epoch=interface.epoch,
        )
        if request.first and iv is None:
            raise ValueError("a first-of-stream header needs its IV beat")
        request.aad_beats = -(-request.aad_length // 16)
        request.plan = ["aad"] * request.aad_beats + ["data"] * request.blocks
        if request.last and request.decrypt:
            request.plan.append("tag")
        self.requests.append(request)
        self.input_queue.append(request)

        status = self.admission(request, interface, header, edge)
        stream = self.streams[request.stream]
        if status is not None:
            if status >= WRONG_SLOT and stream.open and stream.owner == index:
                self.mark_broken(stream, request)
        else:
            status = self.stream_check(request, stream, iv)
        if status is not None:
            request.status = status
        else:
            request.admitted = True
        if not request.plan:
            if request.charged:
                raise Unspecified("a charged request without payload beats has no defined credit edge")
            self.finish(request)
        return request

    def admission(self, request, interface, header, edge):
        if interface.state != RUN:
            return NOT_RUN
        if bits(header, 95, 53) or (request.aad_length and not request.first):
            return MALFORMED
        if request.slot != interface.slot:
            return WRONG_SLOT
        if not self.slots[request.slot].valid:
            return NO_KEY
        if self.tag_quota_exceeded(interface, edge):
            return TAG_QUOTA

        tokens = self.bucket(interface, edge)
        cost = request.aad_beats + request.blocks
        if request.last and request.decrypt:
            # The cost formula leaves out the expected-tag beat that "payload beats" would count.
            if (tokens >= cost * TOKENS_PER_BLOCK) != (tokens >= (cost + 1) * TOKENS_PER_BLOCK):
                raise Unspecified("bandwidth outcome depends on whether the expected-tag beat is charged")
        if tokens < cost * TOKENS_PER_BLOCK:
            return BANDWIDTH

        interface.tokens = tokens - cost * TOKENS_PER_BLOCK
        interface.issued += 1
        request.charged = True
        return None

    def bucket(self, interface, edge):
        cap = interface.burst * TOKENS_PER_BLOCK
        tokens = interface.tokens
        if interface.rate and tokens < cap:
            if edge is None or interface.last_edge is None:
                raise Unspecified("a bucket with a nonzero rate needs descriptor edges")
            tokens = min(cap, tokens + (edge - interface.last_edge) * interface.rate)
        interface.last_edge = edge
        interface.tokens = tokens
        return tokens

    def tag_quota_exceeded(self, interface, edge):
        known = sum(1 for e in interface.returns if e is not None and edge is not None and e <= edge - 1)
        unknown = sum(1 for e in interface.returns if e is None or edge is None)
        low = interface.issued - known - unknown
        high = interface.issued - known
        if (low < interface.tag_limit) != (high < interface.tag_limit):
            raise Unspecified("tag quota outcome depends on the edge of a credit return")
        return high >= interface.tag_limit

    def stream_check(self, request, stream, iv):
        if request.first:
            if stream.open and stream.owner != request.interface \
                    and self.interfaces[stream.owner].epoch == stream.epoch:
                return STREAM_REJECT
            slot = self.slots[request.slot]
            self.streams[request.stream] = Stream(
                open=True, owner=request.interface, epoch=request.epoch, slot=request.slot,
                generation=slot.generation, aad_length=request.aad_length,
                iv=iv.to_bytes(12, "big"))
        else:
            if not stream.open or stream.owner != request.interface:
                return STREAM_REJECT
            if stream.broken or stream.slot != request.slot \
                    or stream.generation != self.slots[request.slot].generation \
                    or self.interfaces[stream.owner].epoch != stream.epoch:
                self.mark_broken(stream, request)
                return STREAM_REJECT
        request.message = self.streams[request.stream]
        if request.last:
            request.message.open = False
        return None

    def mark_broken(self, stream, request):
        stream.broken = True
        pending = [r for r in self.requests if r.number > request.number and r.admitted
                   and not r.finished and r.message is stream]
        for later in pending:
            if later.produced:
                raise Unspecified("a stream broke while a later request of it had output")
            later.status = STREAM_REJECT
            later.admitted = False
            if later.last:
                if self.streams[later.stream] is not stream:
                    raise Unspecified("a stream broke after another request had opened it again")
                stream.open = True

    # payload in

    def payload_in(self, data, side, edge=None):
        """Consume one input beat. Return the output beats it produces, as (data, side) pairs."""
        if not self.input_queue:
            raise ValueError("payload beat without a descriptor")
        if bits(side, 15, 6):
            raise Unspecified("reserved pay_in_side bits set")
        request = self.input_queue[0]
        kind = request.plan[request.consumed]
        request.consumed += 1
        outputs = []

        if bits(side, 5, 5):
            request.plan = request.plan[:request.consumed]
            if request.admitted and request.status is None:
                request.status = CANCELLED
                self.mark_broken(request.message, request)
                if request.produced and not request.accepted:
                    raise Unspecified("cancel while the request's output beats wait on the port")
                if request.produced:
                    raise Unspecified("valid-bytes field of the abort beat after a cancel")
        elif request.admitted and request.status is None:
            outputs = self.crypt_beat(request, kind, data, side)

        request.produced += len(outputs)
        for beat in outputs:
            self.output_queue.append((request, beat))
        if request.consumed == len(request.plan):
            self.input_queue.pop(0)
            if not request.produced:
                self.return_credit(request, edge)
                self.finish(request)
        return outputs

    def crypt_beat(self, request, kind, data, side):
        stream = request.message
        slot = self.slots[request.slot]
        index = request.interface
        last_beat = request.consumed == len(request.plan)
        append_tag = last_beat and request.last and not request.decrypt

        if kind == "aad":
            valid = min(16, request.aad_length - request.aad_seen)
            request.aad_seen += valid
            block = keep_bytes(data, valid)
            stream.ghash = gf_multiply(stream.ghash ^ block, slot.h)
            outputs = [(block, pack_out_side(index, valid, aad=True, last=last_beat and not append_tag))]

        elif kind == "data":
            valid = 16
            final_data = request.consumed == request.aad_beats + request.blocks
            if request.last and final_data:
                valid = bits(side, 4, 0) or 16
                if valid > 16:
                    raise Unspecified("byte count above 16")
            keystream = sm4_encrypt_block(slot.round_keys, counter_block(stream.iv, 2 + stream.next_block))
            stream.next_block += 1
            stream.data_bytes += valid
            block_in = keep_bytes(data, valid)
            block_out = keep_bytes(block_in ^ keystream, valid)
            ciphertext = block_in if request.decrypt else block_out
            stream.ghash = gf_multiply(stream.ghash ^ ciphertext, slot.h)
            outputs = [(block_out, pack_out_side(index, valid, last=last_beat and not append_tag))]

        else:
            tag = self.final_tag(stream, slot)
            mismatch = tag != data
            if mismatch:
                request.status = TAG_MISMATCH
            return [(tag, pack_out_side(index, 16, last=True, tag=True, mismatch=mismatch))]

        if append_tag:
            outputs.append((self.final_tag(stream, slot), pack_out_side(index, 16, last=True, tag=True)))
        return outputs

    def final_tag(self, stream, slot):
        lengths = ((8 * stream.aad_length) << 64) | (8 * stream.data_bytes)
        s = gf_multiply(stream.ghash ^ lengths, slot.h)
        return sm4_encrypt_block(slot.round_keys, counter_block(stream.iv, 1)) ^ s

    # payload out and completions

    def output_accepted(self, edge=None):
        """The bench accepted the oldest output beat. Return it as (data, side)."""
        request, beat = self.output_queue.pop(0)
        request.accepted += 1
        if request.consumed == len(request.plan) and request.accepted == request.produced:
            self.return_credit(request, edge)
            self.finish(request)
        return beat

    def return_credit(self, request, edge):
        if not request.charged:
            return
        interface = self.interfaces[request.interface]
        if interface.epoch != request.epoch:
            return
        request.credit = True
        interface.returns.append(edge)

    def finish(self, request):
        if request.status is None:
            request.status = DONE
        request.finished = True

    def completion_records(self):
        """Return every completion record that can be sent now, in descriptor order."""
        records = []
        while self.next_completion < len(self.requests) and self.requests[self.next_completion].finished:
            r = self.requests[self.next_completion]
            records.append(pack_completion(r.interface, r.tag, r.status, r.credit, r.stream))
            self.next_completion += 1
        return records

    # aborts

    def held(self):
        return [r for r in self.requests if not r.finished]

    def leave_run(self, index):
        interface = self.interfaces[index]
        interface.epoch += 1
        interface.issued = 0
        interface.returns = []
        interface.drain_set = set(self.held())
        for request in self.held():
            if request.interface != index:
                continue
            if not request.admitted:
                if request.charged:
                    raise Unspecified("whether a stream-rejected request becomes aborted")
                continue
            if request.produced != request.accepted:
                raise Unspecified("abort while output beats of the request wait on the port")
            if request.accepted:
                raise Unspecified("valid-bytes field of zero-data beats after an abort")
            request.status = ABORTED
            request.admitted = False
            request.message.broken = True


def keep_bytes(block, count):
    """Zero the bytes of a block beyond the first count bytes."""
    return block & (MASK128 ^ ((1 << (8 * (16 - count))) - 1))
