"""DPE reference model checks"""

import random
import sys
from pathlib import Path

import pytest
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dpe_model  # noqa: E402
import gen_cases  # noqa: E402
from dpe_model import (DpeModel, Unspecified, bits, bytes_to_blocks, gcm_decrypt, gcm_encrypt,  # noqa: E402
                       ghash, pack_header, sm4_decrypt_block, sm4_encrypt_block, sm4_round_keys)

STANDARD_KEY = 0x0123456789ABCDEFFEDCBA9876543210


def library_sm4(key, block):
    encryptor = Cipher(algorithms.SM4(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


# SM4

def test_sm4_standard_example():
    round_keys = sm4_round_keys(STANDARD_KEY)
    assert round_keys[0] == 0xF12186F9
    assert round_keys[31] == 0x9124A012
    ciphertext = sm4_encrypt_block(round_keys, STANDARD_KEY)
    assert ciphertext == 0x681EDF34D206965E86B3E94F536E4246
    assert sm4_decrypt_block(round_keys, ciphertext) == STANDARD_KEY


def test_sm4_example_fails_with_a_bad_sbox(monkeypatch):
    broken = bytearray(dpe_model.SBOX)
    broken[0x10] ^= 1
    monkeypatch.setattr(dpe_model, "SBOX", bytes(broken))
    ciphertext = sm4_encrypt_block(sm4_round_keys(STANDARD_KEY), STANDARD_KEY)
    assert ciphertext != 0x681EDF34D206965E86B3E94F536E4246


def test_sm4_against_cryptography():
    rng = random.Random(1)
    for _ in range(200):
        key = rng.randbytes(16)
        block = rng.randbytes(16)
        ours = sm4_encrypt_block(sm4_round_keys(int.from_bytes(key, "big")), int.from_bytes(block, "big"))
        assert ours.to_bytes(16, "big") == library_sm4(key, block)


# GHASH and GCM

def test_ghash_against_sp800_38d_aes_vectors():
    # AES-128 test cases 1 and 2 of the GCM specification, zero key and IV
    h = 0x66E94BD4EF8A2C3B884CFA59CA342B2E
    encrypted_j0 = 0x58E2FCCEFA7E3061367F1D57A4E7455A
    ciphertext = 0x0388DACE60B6A392F328C2B971B2FE78
    tag = 0xAB6E47D42CEC13BDF53A67B21257BDDF
    assert ghash(h, [ciphertext, 128]) ^ encrypted_j0 == tag
    assert ghash(h, [ciphertext ^ 1, 128]) ^ encrypted_j0 != tag


def test_gcm_structure_empty_message():
    key = bytes(range(16))
    iv = bytes(range(12))
    ciphertext, tag = gcm_encrypt(key, iv, b"", b"")
    j0 = int.from_bytes(iv, "big") << 32 | 1
    expected = sm4_encrypt_block(sm4_round_keys(int.from_bytes(key, "big")), j0)
    assert ciphertext == b""
    assert tag == expected.to_bytes(16, "big")


def test_gcm_against_cryptography():
    rng = random.Random(2)
    for _ in range(60):
        key, iv = rng.randbytes(16), rng.randbytes(12)
        aad = rng.randbytes(rng.choice([0, 1, 15, 16, 17, rng.randint(0, 80)]))
        plaintext = rng.randbytes(rng.choice([0, 1, 15, 16, 17, rng.randint(0, 100)]))
        encryptor = Cipher(algorithms.SM4(key), modes.GCM(iv)).encryptor()
        encryptor.authenticate_additional_data(aad)
        expected = encryptor.update(plaintext) + encryptor.finalize()
        ciphertext, tag = gcm_encrypt(key, iv, aad, plaintext)
        assert (ciphertext, tag) == (expected, encryptor.tag)
        assert gcm_decrypt(key, iv, aad, ciphertext, tag) == (plaintext, True)
        assert gcm_decrypt(key, iv, aad, ciphertext, bytes(16))[1] is False


# Transactions

def make_model(interface=1, slot=2, rate=0, burst=100, tag_limit=50):
    model = DpeModel()
    model.load_key(slot, 0x000102030405060708090A0B0C0D0E0F)
    model.configure(interface, slot, rate, burst, tag_limit)
    return model


def statuses(model):
    return [bits(record, 17, 14) for record in model.completion_records()]


def drain(model, edge=None):
    while model.output_queue:
        model.output_accepted(edge)


def test_stream_over_requests_matches_one_message():
    rng = random.Random(3)
    key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
    iv, aad, plaintext = rng.randbytes(12), rng.randbytes(20), rng.randbytes(16 * 4 + 3)
    model = make_model()
    model.descriptor(pack_header(1, 9, 2, 0, 1, 0, 1, len(aad), 2), int.from_bytes(iv, "big"))
    model.descriptor(pack_header(1, 9, 2, 0, 0, 1, 2, 0, 3))
    outputs = []
    for block in bytes_to_blocks(aad) + bytes_to_blocks(plaintext)[:-1]:
        outputs += model.payload_in(block, 0)
    outputs += model.payload_in(bytes_to_blocks(plaintext)[-1], 3)
    ciphertext, tag = gcm_encrypt(key, iv, aad, plaintext)
    data = b"".join(block.to_bytes(16, "big")[:bits(side, 7, 3)]
                    for block, side in outputs if not bits(side, 0, 0) and not bits(side, 2, 2))
    assert data == ciphertext
    assert outputs[-1][0].to_bytes(16, "big") == tag
    assert [bits(side, 1, 1) for _, side in outputs] == [0, 0, 0, 1, 0, 0, 0, 1]
    drain(model)
    assert statuses(model) == [0, 0]


def test_admission_order_and_no_charge_on_reject():
    model = make_model(burst=2)
    header = pack_header(1, 3, 5, 0, 0, 0, 1, 16, 1)
    assert model.descriptor(header).status == 6
    assert model.descriptor(pack_header(1, 3, 5, 0, 0, 0, 1, 0, 1)).status == 2
    assert model.descriptor(pack_header(4, 3, 5, 0, 0, 0, 1, 16, 1)).status == 1
    assert model.descriptor(pack_header(1, 3, 2, 0, 0, 0, 1, 0, 3)).status == 5
    assert model.interfaces[1].tokens == 2 * 256
    assert model.interfaces[1].issued == 0


def test_bucket_edge_arithmetic():
    model = make_model(rate=16, burst=4)
    first = model.descriptor(pack_header(1, 1, 2, 0, 1, 0, 1, 0, 4), 1, edge=100)
    assert first.status is None and model.interfaces[1].tokens == 0
    assert model.descriptor(pack_header(1, 1, 2, 0, 0, 0, 2, 0, 1), edge=115).status == 5
    assert model.interfaces[1].tokens == 15 * 16
    assert model.descriptor(pack_header(1, 1, 2, 0, 0, 0, 3, 0, 1), edge=116).status == 7
    assert model.interfaces[1].tokens == 0
    model.descriptor(pack_header(1, 2, 2, 0, 1, 0, 4, 0, 1), 1, edge=10_000)
    assert model.interfaces[1].tokens == 3 * 256


def test_bucket_needs_edges_with_a_rate():
    model = make_model(rate=1, burst=4)
    model.descriptor(pack_header(1, 1, 2, 0, 1, 0, 1, 0, 1), 1)
    with pytest.raises(Unspecified):
        model.descriptor(pack_header(1, 1, 2, 0, 0, 0, 2, 0, 1))


def test_tag_return_counts_from_the_next_edge():
    model = make_model(tag_limit=1)
    model.descriptor(pack_header(1, 1, 2, 0, 1, 1, 1, 0, 1), 7, edge=1)
    model.payload_in(0, 0, edge=5)
    model.output_accepted(edge=20)
    model.output_accepted(edge=21)
    assert model.descriptor(pack_header(1, 2, 2, 0, 1, 1, 2, 0, 1), 7, edge=21).status == 4
    assert model.descriptor(pack_header(1, 3, 2, 0, 1, 1, 3, 0, 1), 7, edge=22).status is None
    model.payload_in(0, 0, edge=30)
    model.payload_in(0, 0, edge=31)
    drain(model, edge=40)
    assert [bits(r, 18, 18) for r in model.completion_records()] == [1, 0, 1]


def test_decrypt_tag_beat_cost_is_not_guessed():
    model = make_model(burst=2)
    with pytest.raises(Unspecified):
        model.descriptor(pack_header(1, 1, 2, 1, 1, 1, 1, 0, 2), 1)


def test_broken_stream_and_reopen():
    model = make_model(burst=4)
    model.descriptor(pack_header(1, 8, 2, 0, 1, 0, 1, 0, 1), 5)
    assert model.descriptor(pack_header(1, 8, 2, 0, 0, 0, 2, 0, 9)).status == 5
    assert model.descriptor(pack_header(1, 8, 2, 0, 0, 1, 3, 0, 1)).status == 7
    assert model.descriptor(pack_header(1, 8, 2, 0, 1, 1, 4, 0, 1), 6).status is None
    for _ in range(1 + 9 + 1 + 1):
        model.payload_in(0, 0)
    drain(model)
    records = model.completion_records()
    assert [bits(r, 17, 14) for r in records] == [0, 5, 7, 0]
    assert [bits(r, 18, 18) for r in records] == [1, 0, 1, 1]


def test_other_owner_keeps_its_stream():
    model = make_model()
    model.configure(3, 2, 0, 100, 50)
    model.descriptor(pack_header(1, 8, 2, 0, 1, 0, 1, 0, 1), 5)
    assert model.descriptor(pack_header(3, 8, 2, 0, 1, 0, 2, 0, 1), 5).status == 7
    assert model.descriptor(pack_header(3, 8, 2, 0, 0, 1, 2, 0, 1)).status == 7
    assert model.streams[8].owner == 1 and not model.streams[8].broken


def test_cancel_on_first_beat():
    model = make_model()
    model.descriptor(pack_header(1, 8, 2, 0, 1, 0, 1, 0, 3), 5)
    assert model.payload_in(0, 1 << 5) == []
    records = model.completion_records()
    assert [bits(r, 17, 14) for r in records] == [9]
    assert model.streams[8].broken


def test_case_checker_rejects_bad_files(tmp_path):
    good = tmp_path / "good.hex"
    good.write_text("// Generated by model/gen_cases.py; do not edit\n" + "ff" + "0" * 62 + "\n")
    assert gen_cases.check_case_file(good) == []
    bad = tmp_path / "bad.hex"
    bad.write_text("// Generated by model/gen_cases.py; do not edit\n" + "05" + "0" * 61 + "\n")
    assert len(gen_cases.check_case_file(bad)) == 2


def test_cases_regenerate_identically():
    written = {path.name: path.read_text() for path in gen_cases.CASE_DIR.glob("*.hex")}
    cases = gen_cases.generate()
    assert len(cases) == 18
    assert {f"{case.name}.hex": case.text() for case in cases} == written
