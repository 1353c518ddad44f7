import pytest

import gen_cases

CASE_FILES = ["config.hex", "input.hex", "expect.hex", "windows.hex", "events.hex"]


@pytest.mark.parametrize("builder", gen_cases.BUILDERS, ids=lambda builder: builder.__name__[5:])
def test_case_files_are_current(builder, tmp_path):
    case, result, _ = gen_cases.build(builder)
    gen_cases.write_case(case, result, tmp_path)
    for name in CASE_FILES:
        stored = gen_cases.CASES_DIR / case.name / name
        assert stored.exists(), f"{stored} is missing, run python3 model/gen_cases.py"
        assert stored.read_text() == (tmp_path / case.name / name).read_text(), f"{stored} is out of date"
