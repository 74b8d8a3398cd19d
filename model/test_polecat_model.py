# ============================================================================
# test_polecat_model.py -- hand-checked cases for the reference model
# ============================================================================

import unittest

import polecat_model as pm


def slot(hex_bytes, prefix=0, length=None):
    raw = bytes.fromhex(hex_bytes.replace(" ", ""))
    length = len(raw) if length is None else length
    return raw + bytes(15 - len(raw)), length, prefix


def summary(pcount=0, opsize=0, rep=0, rex_w=0, rex_r=0, rex_b=0):
    return pcount | opsize << 3 | rep << 4 | rex_w << 5 | rex_r << 6 | rex_b << 7


def fields(uop):
    return (uop.op, uop.dst, uop.src1, uop.src2, uop.mem, uop.size, uop.imm, uop.eoi)


class Format(unittest.TestCase):
    def test_pack(self):
        uop = pm.Uop(op=0x15, dst=3, src1=3, src2=17, mem=1, size=2, imm=0xFFFFFFF8, eoi=1, ilen=7)
        # eoi | ilen 7 | op 15h | dst 3 | src1 3 | src2 17 | mem | size 2 | imm
        expected = 1 << 63 | 7 << 59 | 0x15 << 51 | 3 << 46 | 3 << 41 | 17 << 36 | 1 << 35 | 2 << 33 | 0xFFFFFFF8
        self.assertEqual(uop.pack(), expected)
        self.assertEqual(pm.unpack_uop(expected), uop)

    def test_line_fields(self):
        word = pm.line(seq=3, cond=4, target=0x7FE, op=0xAB, dst=31, src1=1, src2=2, mem=1, size=3,
                       dst_p=1, imm_p=1, imm=0x10000)
        fields_ = pm.Line.unpack(word)
        self.assertEqual((fields_.seq, fields_.cond, fields_.target, fields_.op), (3, 4, 0x7FE, 0xAB))
        self.assertEqual((fields_.dst, fields_.src1, fields_.src2, fields_.mem, fields_.size), (31, 1, 2, 1, 3))
        self.assertEqual((fields_.dst_p, fields_.src1_p, fields_.src2_p, fields_.size_p, fields_.imm_p), (1, 0, 0, 0, 1))
        self.assertEqual(word >> 62, 3)
        self.assertEqual(word & 0x1FFFF, 0x10000)


class Simple(unittest.TestCase):
    def one(self, hex_bytes, prefix=0):
        decoded = pm.decode(*slot(hex_bytes, prefix))
        self.assertEqual(decoded.length, len(bytes.fromhex(hex_bytes.replace(" ", ""))))
        return decoded

    def test_alu_rm_reg(self):
        # 01 D8: ADD eax, ebx (mod 3, reg 3, rm 0): dst = src1 = rm, src2 = reg
        decoded = self.one("01 d8")
        self.assertEqual(decoded.kind, "S")
        self.assertEqual(fields(decoded.uops[0]), (0x10, 0, 0, 3, 0, 2, 0, 1))

    def test_alu_reg_mem(self):
        # 48 2B 4B F0: SUB rcx, [rbx-16] with REX.W: dst = src1 = reg 1, dmem base 3 disp -16
        decoded = self.one("48 2b 4b f0", summary(pcount=1, rex_w=1))
        self.assertEqual(fields(decoded.uops[0]), (0x15, 1, 1, 3, 1, 3, 0xFFFFFFF0, 1))
        self.assertEqual(decoded.uops[0].ilen, 4)

    def test_alu_byte_cmp_reg_mem(self):
        # 3A 4B 08: CMP cl, [rbx+8]: reg form, byte
        decoded = self.one("3a 4b 08")
        self.assertEqual(decoded.kind, "S")
        self.assertEqual(fields(decoded.uops[0]), (0x17, 1, 1, 3, 1, 0, 8, 1))

    def test_alu_mem_template(self):
        # 44 01 7D 08: ADD [rbp+8], r15d (REX.R): LOAD, ALU, STORE
        decoded = self.one("44 01 7d 08", summary(pcount=1, rex_r=1))
        self.assertEqual(decoded.kind, "T")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x30, 16, 0, 5, 1, 2, 8, 0),
            (0x10, 16, 16, 15, 0, 2, 0, 0),
            (0x31, 0, 16, 5, 1, 2, 8, 1)])

    def test_alu_acc_imm(self):
        decoded = self.one("66 2d 34 92", summary(pcount=1, opsize=1))
        self.assertEqual(fields(decoded.uops[0]), (0x15, 0, 0, 0, 0, 1, 0xFFFF9234, 1))
        decoded = self.one("0c 7f")
        self.assertEqual(fields(decoded.uops[0]), (0x11, 0, 0, 0, 0, 0, 0x7F, 1))

    def test_push_pop(self):
        decoded = self.one("41 55", summary(pcount=1, rex_b=1))
        self.assertEqual(fields(decoded.uops[0]), (0x32, 0, 13, 0, 0, 3, 0, 1))
        decoded = self.one("5f")
        self.assertEqual(fields(decoded.uops[0]), (0x33, 7, 0, 0, 0, 3, 0, 1))

    def test_jcc(self):
        decoded = self.one("74 fe")
        self.assertEqual(fields(decoded.uops[0]), (0x44, 0, 0, 0, 0, 3, 0xFFFFFFFE, 1))
        decoded = self.one("0f 8f 00 01 00 00")
        self.assertEqual(fields(decoded.uops[0]), (0x4F, 0, 0, 0, 0, 3, 0x100, 1))

    def test_group1(self):
        # 83 C1 FF: ADD ecx, -1
        decoded = self.one("83 c1 ff")
        self.assertEqual(fields(decoded.uops[0]), (0x10, 1, 1, 0, 0, 2, 0xFFFFFFFF, 1))
        # 80 7B 10 05: CMP byte [rbx+16], 5: T2
        decoded = self.one("80 7b 10 05")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x30, 16, 0, 3, 1, 0, 16, 0), (0x17, 0, 16, 0, 0, 0, 5, 1)])
        # 81 60 04 00 ff 00 00: AND [rax+4], 0xFF00: T3
        decoded = self.one("81 60 04 00 ff 00 00")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x30, 16, 0, 0, 1, 2, 4, 0), (0x14, 16, 16, 0, 0, 2, 0xFF00, 0), (0x31, 0, 16, 0, 1, 2, 4, 1)])

    def test_test_mov_lea(self):
        decoded = self.one("85 c9")
        self.assertEqual(fields(decoded.uops[0]), (0x18, 0, 1, 1, 0, 2, 0, 1))
        decoded = self.one("88 43 01")
        self.assertEqual(fields(decoded.uops[0]), (0x31, 0, 0, 3, 1, 0, 1, 1))
        decoded = self.one("8b c2")
        self.assertEqual(fields(decoded.uops[0]), (0x20, 0, 2, 0, 0, 2, 0, 1))
        # 8D 44 25 10: LEA eax, [rbp+16] through a SIB byte with no index
        decoded = self.one("8d 44 25 10")
        self.assertEqual(fields(decoded.uops[0]), (0x22, 0, 0, 5, 0, 2, 16, 1))

    def test_lea_register_form_is_undefined(self):
        decoded = self.one("8d c0")
        self.assertEqual((decoded.kind, decoded.entry), ("M", 0))
        self.assertEqual((decoded.parent.reg, decoded.parent.size, decoded.parent.pimm), (0, 2, 0))

    def test_nop_movi(self):
        decoded = self.one("90")
        self.assertEqual(fields(decoded.uops[0]), (0x00, 0, 0, 0, 0, 2, 0, 1))
        decoded = self.one("41 bb 78 56 34 12", summary(pcount=1, rex_b=1))
        self.assertEqual(fields(decoded.uops[0]), (0x21, 11, 0, 0, 0, 2, 0x12345678, 1))

    def test_templates(self):
        # C3: RET pops the return address into t, so RSP rises by 8
        decoded = self.one("c3")
        self.assertEqual(decoded.kind, "T")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x33, 16, 0, 0, 0, 3, 0, 0), (0x71, 0, 16, 0, 0, 3, 0, 1)])
        decoded = self.one("c9")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x20, 4, 5, 0, 0, 3, 0, 0), (0x33, 5, 0, 0, 0, 3, 0, 1)])
        decoded = self.one("e8 fb ff ff ff")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x34, 0, 0, 0, 0, 3, 0, 0), (0x70, 0, 0, 0, 0, 3, 0xFFFFFFFB, 1)])
        decoded = self.one("c7 40 08 01 00 00 00")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x21, 16, 0, 0, 0, 2, 1, 0), (0x31, 0, 16, 0, 1, 2, 8, 1)])
        decoded = self.one("c7 c6 ff ff ff ff")
        self.assertEqual(fields(decoded.uops[0]), (0x21, 6, 0, 0, 0, 2, 0xFFFFFFFF, 1))

    def test_jmp_and_ff(self):
        decoded = self.one("eb 10")
        self.assertEqual(fields(decoded.uops[0]), (0x70, 0, 0, 0, 0, 3, 16, 1))
        decoded = self.one("ff e0")
        self.assertEqual(fields(decoded.uops[0]), (0x71, 0, 0, 0, 0, 3, 0, 1))
        decoded = self.one("ff d3")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x34, 0, 0, 0, 0, 3, 0, 0), (0x71, 0, 3, 0, 0, 3, 0, 1)])
        decoded = self.one("ff 50 10")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x30, 16, 0, 0, 1, 3, 16, 0), (0x34, 0, 0, 0, 0, 3, 0, 0), (0x71, 0, 16, 0, 0, 3, 0, 1)])
        decoded = self.one("ff 26")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x30, 16, 0, 6, 1, 3, 0, 0), (0x71, 0, 16, 0, 0, 3, 0, 1)])
        decoded = self.one("ff 75 f8")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x30, 16, 0, 5, 1, 3, 0xFFFFFFF8, 0), (0x32, 0, 16, 0, 0, 3, 0, 1)])
        decoded = self.one("ff f1")
        self.assertEqual(fields(decoded.uops[0]), (0x32, 0, 1, 0, 0, 3, 0, 1))
        decoded = self.one("ff c0")
        self.assertEqual((decoded.kind, decoded.entry), ("M", 0))

    def test_test_imm(self):
        decoded = self.one("f7 c2 00 80 00 00")
        self.assertEqual(fields(decoded.uops[0]), (0x18, 0, 2, 0, 0, 2, 0x8000, 1))
        decoded = self.one("66 f7 01 34 12", summary(pcount=1, opsize=1))
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x30, 16, 0, 1, 1, 1, 0, 0), (0x18, 0, 16, 0, 0, 1, 0x1234, 1)])

    def test_strings(self):
        # The step of RSI and RDI follows DF, which the decoder cannot see, so no template
        decoded = self.one("48 a5", summary(pcount=1, rex_w=1))
        self.assertEqual((decoded.kind, decoded.entry, decoded.uops), ("M", 0x0C0, []))
        self.assertEqual((decoded.parent.rep, decoded.parent.byte_form, decoded.parent.size), (0, 0, 3))
        decoded = self.one("aa")
        self.assertEqual((decoded.kind, decoded.entry, decoded.uops), ("M", 0x100, []))
        self.assertEqual((decoded.parent.rep, decoded.parent.byte_form, decoded.parent.size), (0, 1, 0))

    def test_two_byte(self):
        decoded = self.one("0f 44 c8")
        self.assertEqual(fields(decoded.uops[0]), (0x54, 1, 1, 0, 0, 2, 0, 1))
        decoded = self.one("0f 94 c0")
        self.assertEqual(fields(decoded.uops[0]), (0x64, 0, 0, 0, 0, 0, 0, 1))
        decoded = self.one("0f 9f 03")
        self.assertEqual([fields(uop) for uop in decoded.uops], [
            (0x6F, 16, 0, 0, 0, 0, 0, 0), (0x31, 0, 16, 3, 1, 0, 0, 1)])
        decoded = self.one("0f b6 42 ff")
        self.assertEqual(fields(decoded.uops[0]), (0x23, 0, 0, 2, 1, 2, 0xFFFFFFFF, 1))
        decoded = self.one("0f be ca")
        self.assertEqual(fields(decoded.uops[0]), (0x24, 1, 2, 0, 0, 2, 0, 1))
        decoded = self.one("0f af c1")
        self.assertEqual(fields(decoded.uops[0]), (0x27, 0, 0, 1, 0, 2, 0, 1))
        decoded = self.one("0f 1f 44 00 00")
        self.assertEqual(fields(decoded.uops[0]), (0x00, 0, 0, 0, 0, 2, 0, 1))


class DecodeRules(unittest.TestCase):
    def one(self, hex_bytes, prefix=0):
        decoded = pm.decode(*slot(hex_bytes, prefix))
        self.assertEqual(decoded.length, len(bytes.fromhex(hex_bytes.replace(" ", ""))), hex_bytes)
        return decoded

    def undefined(self, hex_bytes, prefix=0, size=2):
        decoded = self.one(hex_bytes, prefix)
        self.assertEqual((decoded.kind, decoded.entry), ("M", pm.ENTRY_UNDEFINED), hex_bytes)
        parent = decoded.parent
        self.assertEqual((parent.reg, parent.base, parent.memop, parent.pimm, parent.byte_form, parent.size),
                         (0, 0, 0, 0, 0, size), hex_bytes)
        return decoded

    def simple(self, hex_bytes, prefix=0):
        decoded = self.one(hex_bytes, prefix)
        self.assertEqual(decoded.kind, "S", hex_bytes)
        return fields(decoded.uops[0])

    def template(self, hex_bytes, prefix=0):
        decoded = self.one(hex_bytes, prefix)
        self.assertEqual(decoded.kind, "T", hex_bytes)
        return [fields(uop) for uop in decoded.uops]

    # Terms
    def test_rex_from_the_byte_ahead_of_the_opcode(self):
        # 40 88 E0: MOV al, spl. A REX byte with no bits set still gives rex
        self.assertEqual(self.simple("40 88 e0", 0x01), (0x20, 0, 4, 0, 0, 0, 0, 1))
        # 66 88 E0: MOV al, ah. The byte ahead of the opcode is 66h, so no rex
        self.undefined("66 88 e0", 0x09, size=1)

    def test_rex_x_makes_an_index(self):
        # 4A 8B 04 20: index {1, 4} is R12
        self.undefined("4a 8b 04 20", 0x21, size=3)
        # 48 8B 04 24: MOV rax, [rsp], index 4 is none
        self.assertEqual(self.simple("48 8b 04 24", 0x21), (0x30, 0, 0, 4, 1, 3, 0, 1))

    def test_iz_with_opsize_and_rex_w(self):
        # 66 48 81 CB imm32: OR rbx, 12345678h
        self.assertEqual(self.simple("66 48 81 cb 78 56 34 12", 0x2A), (0x11, 3, 3, 0, 0, 3, 0x12345678, 1))
        self.assertEqual(self.simple("66 48 05 78 56 34 12", 0x2A), (0x10, 0, 0, 0, 0, 3, 0x12345678, 1))
        self.assertEqual(self.simple("66 48 c7 c0 78 56 34 12", 0x2A), (0x21, 0, 0, 0, 0, 3, 0x12345678, 1))
        self.assertEqual(self.simple("66 48 f7 c0 00 80 00 00", 0x2A), (0x18, 0, 0, 0, 0, 3, 0x8000, 1))
        self.assertEqual(self.simple("66 05 34 12", 0x09), (0x10, 0, 0, 0, 0, 1, 0x1234, 1))

    # Rule 1
    def test_lock(self):
        self.undefined("f0 01 03", 0x01)
        self.undefined("f0 83 c0 01", 0x01)
        # F0 F7 F1: DIV ecx leaves its own entry point
        self.undefined("f0 f7 f1", 0x01)

    # Rule 2
    def test_rip_relative(self):
        self.undefined("48 8b 05 10 00 00 00", 0x21, size=3)
        self.undefined("8d 3d c1 d8 01 00", 0x00)
        self.undefined("f7 35 00 01 00 00", 0x00)

    def test_sib_without_base(self):
        self.undefined("48 8b 04 25 28 00 00 00", 0x21, size=3)
        self.undefined("c7 04 25 00 10 00 00 78 56 34 12", 0x00)
        self.undefined("41 8b 04 25 28 00 00 00", 0x81)
        # Base 5 with mod 1 is RBP
        self.assertEqual(self.simple("8b 44 25 08"), (0x30, 0, 0, 5, 1, 2, 8, 1))

    def test_indexed(self):
        self.undefined("48 8b 04 c8", 0x21, size=3)
        self.undefined("8d 44 8d 10")

    def test_address_size(self):
        self.undefined("67 8b 03", 0x01)
        self.assertEqual(self.simple("67 8b c3", 0x01), (0x20, 0, 3, 0, 0, 2, 0, 1))

    def test_segment(self):
        self.undefined("64 48 8b 43 10", 0x22, size=3)
        self.undefined("65 8b 03", 0x01)
        self.assertEqual(self.simple("64 48 8d 43 10", 0x22), (0x22, 0, 0, 3, 0, 3, 0x10, 1))
        self.assertEqual(self.simple("64 01 d8", 0x01), (0x10, 0, 0, 3, 0, 2, 0, 1))

    def test_nop_rm_keeps_every_memory_form(self):
        for hex_bytes, prefix in (("0f 1f 05 00 00 00 00", 0x00), ("0f 1f 44 00 00", 0x00), ("67 0f 1f 00", 0x01),
                                  ("64 0f 1f 40 00", 0x01), ("0f 1f 04 25 00 00 00 00", 0x00)):
            self.assertEqual(self.simple(hex_bytes, prefix), (0x00, 0, 0, 0, 0, 2, 0, 1))

    # Rule 3
    def test_strings(self):
        self.undefined("67 a4", 0x01)
        self.undefined("67 f3 ab", 0x12)
        self.undefined("64 a5", 0x01)
        self.undefined("65 f3 a4", 0x12)
        # STOS writes ES:RDI, so FS and GS leave it as it is
        decoded = self.one("64 aa", 0x01)
        self.assertEqual((decoded.kind, decoded.entry), ("M", 0x100))
        self.assertEqual((decoded.parent.rep, decoded.parent.byte_form, decoded.parent.size, decoded.parent.ilen),
                         (0, 1, 0, 2))

    # Rule 4
    def test_mov_imm64(self):
        self.undefined("48 b8 ef cd ab 89 67 45 23 01", 0x21, size=3)
        self.assertEqual(self.simple("66 b8 34 12", 0x09), (0x21, 0, 0, 0, 0, 1, 0x1234, 1))

    # Rule 5
    def test_xchg_with_rex_b(self):
        self.undefined("41 90", 0x81)
        self.assertEqual(self.simple("48 90", 0x21), (0x00, 0, 0, 0, 0, 3, 0, 1))

    # Rule 6
    def test_high_byte_registers(self):
        for hex_bytes in ("88 e0", "8a 24 24", "00 20", "02 c4", "84 e4", "80 c4 01", "0f 94 c4", "0f b6 c4",
                          "0f be fc"):
            self.undefined(hex_bytes)
        self.assertEqual(self.simple("80 c3 01"), (0x10, 3, 3, 0, 0, 0, 1, 1))
        self.assertEqual(self.simple("0f b6 e0"), (0x23, 4, 0, 0, 0, 2, 0, 1))
        self.assertEqual(self.simple("01 e0"), (0x10, 0, 0, 4, 0, 2, 0, 1))
        self.assertEqual(self.simple("44 88 e0", 0x41), (0x20, 0, 12, 0, 0, 0, 0, 1))

    # Rule 7
    def test_word_extensions(self):
        self.undefined("0f b7 c1")
        self.undefined("0f bf 03")
        self.assertEqual(self.simple("0f be 03"), (0x24, 0, 0, 3, 1, 2, 0, 1))

    # Changed rows
    def test_cmp_memory_template(self):
        self.assertEqual(self.template("48 39 03", 0x21), [(0x30, 16, 0, 3, 1, 3, 0, 0), (0x17, 0, 16, 0, 0, 3, 0, 1)])
        self.assertEqual(self.template("38 0c 24"), [(0x30, 16, 0, 4, 1, 0, 0, 0), (0x17, 0, 16, 1, 0, 0, 0, 1)])

    def test_stack_sizes(self):
        self.assertEqual(self.simple("66 50", 0x09), (0x32, 0, 0, 0, 0, 1, 0, 1))
        self.assertEqual(self.simple("66 48 50", 0x2A), (0x32, 0, 0, 0, 0, 3, 0, 1))
        self.assertEqual(self.simple("66 5b", 0x09), (0x33, 3, 0, 0, 0, 1, 0, 1))
        self.assertEqual(self.simple("66 ff f1", 0x09), (0x32, 0, 1, 0, 0, 1, 0, 1))
        self.assertEqual(self.template("66 ff 33", 0x09), [(0x30, 16, 0, 3, 1, 1, 0, 0), (0x32, 0, 16, 0, 0, 1, 0, 1)])
        self.assertEqual(self.template("66 c9", 0x09), [(0x20, 4, 5, 0, 0, 3, 0, 0), (0x33, 5, 0, 0, 0, 1, 0, 1)])
        self.assertEqual(self.template("66 e8 fb ff ff ff", 0x09),
                         [(0x34, 0, 0, 0, 0, 3, 0, 0), (0x70, 0, 0, 0, 0, 3, 0xFFFFFFFB, 1)])

    def test_undefined_form_flow(self):
        image = [pm.line(seq=pm.SEQ_END, op=0xEE)] * pm.STORE_LINES
        image = list(image)
        image[0x000] = pm.line(seq=pm.SEQ_END, op=0x05, dst_p=1, src2_p=1, size_p=1, imm_p=1)
        decoded, uops, _ = pm.instruction_uops(pm.Slot(*slot("64 48 8b 43 10", 0x22)), image, [0] * 16)
        self.assertEqual([(u.op, u.dst, u.src2, u.size, u.imm, u.eoi, u.ilen) for u in uops],
                         [(0x05, 0, 0, 3, 0, 1, 5)])


class StackAndStrings(unittest.TestCase):
    def one(self, hex_bytes, prefix=0):
        decoded = pm.decode(*slot(hex_bytes, prefix))
        self.assertEqual(decoded.length, len(bytes.fromhex(hex_bytes.replace(" ", ""))), hex_bytes)
        return decoded

    def template(self, hex_bytes, prefix=0):
        decoded = self.one(hex_bytes, prefix)
        self.assertEqual(decoded.kind, "T", hex_bytes)
        for uop in decoded.uops:
            self.assertEqual((uop.ilen, uop.ucode), (decoded.length, 0), hex_bytes)
        return [fields(uop) for uop in decoded.uops]

    def string(self, hex_bytes, prefix, entry):
        decoded = self.one(hex_bytes, prefix)
        self.assertEqual((decoded.kind, decoded.entry, decoded.uops), ("M", entry, []), hex_bytes)
        parent = decoded.parent
        self.assertEqual((parent.reg, parent.base, parent.memop, parent.pimm, parent.ilen),
                         (0, 0, 0, 0, decoded.length), hex_bytes)
        return parent.rep, parent.byte_form, parent.size, parent.opsize, parent.rex_w

    # RET: POP t, JMPI t, always 64 bits in 64-bit mode
    def test_ret(self):
        pop_jump = [(0x33, 16, 0, 0, 0, 3, 0, 0), (0x71, 0, 16, 0, 0, 3, 0, 1)]
        self.assertEqual(self.template("c3"), pop_jump)
        self.assertEqual(self.template("66 c3", summary(pcount=1, opsize=1)), pop_jump)
        self.assertEqual(self.template("48 c3", summary(pcount=1, rex_w=1)), pop_jump)

    # CALL r/m: the target is read before PUSHIP lowers RSP
    def test_call_rsp(self):
        copy_push_jump = [(0x20, 16, 4, 0, 0, 3, 0, 0), (0x34, 0, 0, 0, 0, 3, 0, 0), (0x71, 0, 16, 0, 0, 3, 0, 1)]
        self.assertEqual(self.template("ff d4"), copy_push_jump)
        self.assertEqual(self.template("48 ff d4", summary(pcount=1, rex_w=1)), copy_push_jump)

    def test_call_other_registers(self):
        # 41 FF D4: CALL R12, rm = {1, 4}
        self.assertEqual(self.template("41 ff d4", summary(pcount=1, rex_b=1)),
                         [(0x34, 0, 0, 0, 0, 3, 0, 0), (0x71, 0, 12, 0, 0, 3, 0, 1)])
        self.assertEqual(self.template("ff d0"), [(0x34, 0, 0, 0, 0, 3, 0, 0), (0x71, 0, 0, 0, 0, 3, 0, 1)])

    def test_call_memory_through_rsp(self):
        # FF 14 24: CALL [RSP], SIB with base 4 and no index
        self.assertEqual(self.template("ff 14 24"), [
            (0x30, 16, 0, 4, 1, 3, 0, 0), (0x34, 0, 0, 0, 0, 3, 0, 0), (0x71, 0, 16, 0, 0, 3, 0, 1)])
        self.assertEqual(self.template("ff 54 24 08"), [
            (0x30, 16, 0, 4, 1, 3, 8, 0), (0x34, 0, 0, 0, 0, 3, 0, 0), (0x71, 0, 16, 0, 0, 3, 0, 1)])

    # String forms: (rep, byte form, size, opsize, rex_w)
    def test_strings_without_rep(self):
        self.assertEqual(self.string("a4", 0x00, 0x0C0), (0, 1, 0, 0, 0))
        self.assertEqual(self.string("a5", 0x00, 0x0C0), (0, 0, 2, 0, 0))
        self.assertEqual(self.string("66 a5", summary(pcount=1, opsize=1), 0x0C0), (0, 0, 1, 1, 0))
        self.assertEqual(self.string("48 a5", summary(pcount=1, rex_w=1), 0x0C0), (0, 0, 3, 0, 1))
        self.assertEqual(self.string("aa", 0x00, 0x100), (0, 1, 0, 0, 0))
        self.assertEqual(self.string("66 aa", summary(pcount=1, opsize=1), 0x100), (0, 1, 0, 1, 0))
        self.assertEqual(self.string("ab", 0x00, 0x100), (0, 0, 2, 0, 0))
        self.assertEqual(self.string("66 ab", summary(pcount=1, opsize=1), 0x100), (0, 0, 1, 1, 0))
        self.assertEqual(self.string("48 ab", summary(pcount=1, rex_w=1), 0x100), (0, 0, 3, 0, 1))
        self.assertEqual(self.string("66 48 ab", summary(pcount=2, opsize=1, rex_w=1), 0x100), (0, 0, 3, 1, 1))

    def test_strings_with_rep(self):
        self.assertEqual(self.string("f3 a4", summary(pcount=1, rep=1), 0x0C0), (1, 1, 0, 0, 0))
        self.assertEqual(self.string("f3 a5", summary(pcount=1, rep=1), 0x0C0), (1, 0, 2, 0, 0))
        self.assertEqual(self.string("f2 aa", summary(pcount=1, rep=1), 0x100), (1, 1, 0, 0, 0))
        self.assertEqual(self.string("f3 48 ab", summary(pcount=2, rep=1, rex_w=1), 0x100), (1, 0, 3, 0, 1))

    def test_string_flow_reads_rep(self):
        image = [pm.line(seq=pm.SEQ_END, op=0xEE)] * pm.STORE_LINES
        image = list(image)
        image[0x0C0] = pm.line(seq=pm.SEQ_JUMP_IF, cond=pm.COND_REP, target=0x0C8, op=0x01, size_p=1)
        image[0x0C1] = pm.line(seq=pm.SEQ_END, op=0x02)
        image[0x0C8] = pm.line(seq=pm.SEQ_END, op=0x03)
        for hex_bytes, prefix, expected in (("66 a5", summary(pcount=1, opsize=1), [(0x01, 1), (0x02, 0)]),
                                            ("f3 66 a5", summary(pcount=2, opsize=1, rep=1), [(0x01, 1), (0x03, 0)])):
            _, uops, trace = pm.instruction_uops(pm.Slot(*slot(hex_bytes, prefix)), image, [0] * 16)
            self.assertEqual([(uop.op, uop.size) for uop in uops], expected, hex_bytes)
            self.assertEqual([uop.eoi for uop in uops], [0, 1], hex_bytes)
            self.assertEqual(trace.reads[0], 0x0C0, hex_bytes)


class Microcoded(unittest.TestCase):
    def test_entries(self):
        cases = [("0f 0b", 0x000), ("f7 f1", 0x040), ("f7 7d 08", 0x080), ("f3 a4", 0x0C0), ("f3 ab", 0x100),
                 ("a5", 0x0C0), ("aa", 0x100), ("c8 10 00 01", 0x140), ("cc", 0x180), ("cd 80", 0x180),
                 ("0f a2", 0x1C0), ("0f 05", 0x200), ("06", 0x000), ("f6 c0 01", 0x000), ("82 c0 01", 0x000)]
        for hex_bytes, entry in cases:
            pcount = 1 if hex_bytes.startswith("f3") else 0
            decoded = pm.decode(*slot(hex_bytes, summary(pcount=pcount, rep=pcount)))
            self.assertEqual((decoded.kind, decoded.entry), ("M", entry), hex_bytes)

    def test_parent_fields(self):
        # F7 7D 08 with REX.R REX.B: IDIV [r13+8]; reg = {1, 7} = 15, base 13, pimm = disp
        decoded = pm.decode(*slot("4d f7 7d 08", summary(pcount=1, rex_w=1, rex_r=1, rex_b=1)))
        parent = decoded.parent
        self.assertEqual((parent.reg, parent.base, parent.size, parent.memop, parent.pimm), (15, 13, 3, 1, 8))
        self.assertEqual((parent.ilen, parent.rex_w, parent.byte_form), (4, 1, 0))
        decoded = pm.decode(*slot("c8 f0 ff 02"))
        self.assertEqual((decoded.parent.pimm, decoded.parent.size, decoded.length), (0xFFFFFFF0, 2, 4))
        decoded = pm.decode(*slot("cd fe"))
        self.assertEqual(decoded.parent.pimm, 0xFFFFFFFE)
        decoded = pm.decode(*slot("f3 a4", summary(pcount=1, rep=1)))
        self.assertEqual((decoded.parent.byte_form, decoded.parent.size, decoded.parent.rep), (1, 0, 1))

    def test_pcount_above_four(self):
        decoded = pm.decode(*slot("66 66 66 66 66 90", summary(pcount=5, opsize=1)))
        self.assertEqual((decoded.kind, decoded.entry, decoded.parent.size, decoded.parent.opsize), ("M", 0, 1, 1))

    def test_flow_sequencing(self):
        image = [pm.line(seq=pm.SEQ_END, op=0xEE)] * pm.STORE_LINES
        image = list(image)
        image[0x040] = pm.line(op=0x01, dst_p=1, imm_p=1)
        image[0x041] = pm.line(seq=pm.SEQ_JUMP_IF, cond=pm.COND_MEMOP, target=0x7FE, op=0x02, src2_p=1)
        image[0x042] = pm.line(seq=pm.SEQ_END, op=0x03, size_p=1, imm=0x1FFFF)
        image[0x7FE] = pm.line(op=0x04)
        image[0x7FF] = pm.line(op=0x05, src1_p=1)
        image[0x000] = pm.line(seq=pm.SEQ_END, op=0x06, imm=0x0FFFF)
        parent = pm.Parent(reg=6, base=3, size=3, ilen=2, memop=0, pimm=0x1234)
        trace = pm.run_flow(image, 0x040, parent)
        self.assertEqual([(u.op, u.dst, u.src2, u.size, u.imm, u.eoi, u.ucode, u.ilen) for u in trace.uops],
                         [(1, 6, 0, 0, 0x1234, 0, 1, 2), (2, 0, 3, 0, 0, 0, 1, 2), (3, 0, 0, 3, 0xFFFFFFFF, 1, 1, 2)])
        parent.memop = 1
        trace = pm.run_flow(image, 0x040, parent)
        self.assertEqual([u.op for u in trace.uops], [1, 2, 4, 5, 6])
        self.assertEqual(trace.reads, [0x040, 0x7FE])
        self.assertEqual((trace.uops[3].src1, trace.uops[4].imm), (6, 0xFFFF))

    def test_patch(self):
        patch = [0] * 16
        patch[3] = pm.patch_word(1, 0x080, 0x300)
        patch[7] = pm.patch_word(1, 0x080, 0x320)
        patch[1] = pm.patch_word(0, 0x080, 0x340)
        self.assertEqual(pm.patched_entry(0x080, patch), 0x300)
        self.assertEqual(pm.patched_entry(0x040, patch), 0x040)


class Passes(unittest.TestCase):
    def test_review_groups(self):
        simple = pm.Slot(*slot("01 d8"))
        t3 = pm.Slot(*slot("ff d4"))
        t2 = pm.Slot(*slot("c3"))
        flow = pm.Slot(*slot("a5"))
        # S S T3 S S S: the fourth instruction makes six micro-ops, the fifth would make seven
        self.assertEqual(pm.passes([simple, simple, t3, simple, simple, simple], None, 5), [[0, 1, 2, 3], [4, 5]])
        self.assertEqual(pm.passes([simple, simple, flow, simple, simple, simple], None, 5), [[0, 1, 2], [3, 4, 5]])
        self.assertEqual(pm.passes([simple] * 6, None, 3), [[0, 1, 2], [3, 4, 5]])
        self.assertEqual(pm.passes([simple, t2, simple, t2, simple, simple], None, 5),
                         [[0, 1, 2], [3, 4, 5]])


if __name__ == "__main__":
    unittest.main()
