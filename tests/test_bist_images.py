import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import bist  # noqa: E402


def test_images_match_the_model():
    for name, writer in (("bist_image.hex", bist.image_text), ("bist_image_deep.hex", bist.deep_image_text)):
        path = "tests/cases/" + name
        assert (ROOT / path).read_text() == writer(path), name + " is out of date"


def test_deep_image_holds_each_memory_at_its_own_depth():
    lines = (ROOT / "tests/cases/bist_image_deep.hex").read_text().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith("@")]
    assert [lines[index] for index in starts] == ["@%x" % (1024 * memory) for memory in range(8)]
    counts = [b - a - 1 for a, b in zip(starts, starts[1:] + [len(lines) - 1])]
    assert counts == [1024] * 4 + [512] * 4
    assert lines[starts[1] + 1] == "%08x" % bist.seed(1)


def test_model_self_check():
    assert bist.self_check()


def test_deep_words_beyond_511():
    # values worked out independently of the model, from s(j + 8k) element by element
    memory_0 = bist.expected_words(0, 1024)
    memory_3 = bist.expected_words(3, 1024)
    assert (memory_0[512], memory_0[1023], memory_3[512]) == (0xB996B30A, 0x996B78D4, 0x9DBF5C21)
