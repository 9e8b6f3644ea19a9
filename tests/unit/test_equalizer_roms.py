"""The generated block RAM tables of the equalizer (rtl/loop/equalizer_roms.sv) against their generator."""
import importlib.util
import re

from cetara import equalizer
from dsp_bench import REPO

SPEC = importlib.util.spec_from_file_location("equalizer_roms", REPO / "scripts" / "equalizer_roms.py")
roms = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(roms)


def entries(text, module):
    """Values of rom[i] in one module of the file, as signed (c, s) pairs or plain integers."""
    body = text.split(f"module {module} (")[1].split("endmodule")[0]
    return {int(i): int(v, 16) for i, v in re.findall(r"rom\[(\d+)\] = \d+'h([0-9a-f]+);", body)}


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def test_file_matches_generator():
    """The committed file is exactly what scripts/equalizer_roms.py writes."""
    assert (REPO / "rtl" / "loop" / "equalizer_roms.sv").read_text() == roms.rom_text()


def test_phasor_table_turns_the_quarter_table():
    """Entry a holds (c0, s0), (-s0, c0), (-c0, -s0) or (s0, -c0) of SINCOS[a mod 512] by quadrant."""
    table = entries((REPO / "rtl" / "loop" / "equalizer_roms.sv").read_text(), "equalizer_phasor_rom")
    assert sorted(table) == list(range(2048))
    for index, word in table.items():
        cosine, sine = equalizer.SINCOS[index % 512]
        expected = [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][index // 512]
        assert (signed(word >> 18, 18), signed(word & 0x3FFFF, 18)) == expected, index


def test_exp_table_is_the_model_table():
    table = entries((REPO / "rtl" / "loop" / "equalizer_roms.sv").read_text(), "equalizer_exp_rom")
    assert [table[i] for i in range(64)] == list(equalizer.EXP_TABLE)
