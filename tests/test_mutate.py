import os
import shutil
import subprocess
import sys

import pytest

from conftest import ROOT

COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

SOURCES = {
    "rtl/parser.sv": """module parser (input logic clk, input logic a, input logic b, output logic y);
  always_ff @(posedge clk) begin
    if (a == b && a != 1'b0) y <= 1'b1;
    else y <= ~a;
  end
endmodule
""",
    "rtl/matcher.sv": """module matcher (input logic clk, input logic [3:0] a, output logic y);
  always_ff @(posedge clk) y <= (a == 4'd3) || (a != 4'd7);
endmodule
""",
    "ipsc/compiler.py": """def size(words, limit):
    if len(words) == limit or len(words) >= limit + 1:
        return limit - 1
    return len(words) + 1
""",
    "constraints/pins.lpf": """LOCATE COMP "rx_clk" SITE "A1";
IOBUF PORT "rx_clk" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rx_clk" 125 MHZ;
""",
}

CHECK_SCRIPTS = ["tb/unit/parser/run.sh", "tb/unit/matcher/run.sh"]


def git(repo, *args):
    environment = dict(os.environ, GIT_AUTHOR_NAME="pytest", GIT_AUTHOR_EMAIL="pytest@localhost",
                       GIT_COMMITTER_NAME="pytest", GIT_COMMITTER_EMAIL="pytest@localhost")
    return subprocess.run(["git", *args], cwd=repo, env=environment, capture_output=True, text=True, check=True)


def make_repo(path, catches=True):
    """a small tree with the mutation tool, and checks that fail on any change when catches is set"""
    (path / "tools").mkdir(parents=True)
    shutil.copy(ROOT / "tools" / "mutate.py", path / "tools" / "mutate.py")
    for name, text in SOURCES.items():
        (path / name).parent.mkdir(parents=True, exist_ok=True)
        (path / name).write_text(text)
    golden = path / "golden"
    golden.mkdir()
    for name, text in SOURCES.items():
        (golden / name.replace("/", "_")).write_text(text)
    verdict = "exit 1" if catches else "exit 0"
    compare = "\n".join(f'cmp -s {name} golden/{name.replace("/", "_")} || {verdict}' for name in SOURCES)
    for name in CHECK_SCRIPTS:
        (path / name).parent.mkdir(parents=True, exist_ok=True)
        (path / name).write_text(compare + "\nexit 0\n")
    (path / "tools" / "pinplan.py").write_text(
        "import subprocess, sys\nsys.exit(subprocess.run(['sh', 'tb/unit/parser/run.sh']).returncode)\n")
    (path / "tests").mkdir()
    (path / "tests" / "test_compiler.py").write_text(
        "import subprocess\n\ndef test_sources():\n"
        "    assert subprocess.run(['sh', 'tb/unit/parser/run.sh']).returncode == 0\n")
    git(path, "init", "-q")
    git(path, "add", ".")
    git(path, "commit", "-q", "-m", "tree")
    return path


def mutate(repo, *args):
    return subprocess.run([sys.executable, "tools/mutate.py", *args], cwd=repo, capture_output=True, text=True,
                          timeout=300)


def read_table(path):
    lines = path.read_text().splitlines()
    return lines[0].split("\t"), [dict(zip(COLUMNS, line.split("\t"))) for line in lines[1:]]


def write_table(path, rows, header=COLUMNS):
    path.write_text("\t".join(header) + "\n" + "".join("\t".join(row[c] for c in COLUMNS) + "\n" for row in rows))


@pytest.fixture
def repo(tmp_path):
    return make_repo(tmp_path / "tree")


def test_draw_is_determined_by_the_seed(tmp_path):
    tables = []
    for name in ("one", "two"):
        tree = make_repo(tmp_path / name)
        done = mutate(tree, "draw", "--seed", "11", "--table", "tests/mutants.tsv")
        assert done.returncode == 0, done.stderr
        tables.append((tree / "tests" / "mutants.tsv").read_text())
    assert tables[0] == tables[1]


def test_draw_writes_a_table_with_a_constraint_row(repo):
    done = mutate(repo, "draw", "--seed", "3", "--table", "tests/mutants.tsv")
    assert done.returncode == 0, done.stderr
    header, rows = read_table(repo / "tests" / "mutants.tsv")
    assert header == COLUMNS
    assert len(rows) >= 3
    assert [row["id"] for row in rows] == [f"M{index:02d}" for index in range(1, len(rows) + 1)]
    assert any(row["file"].startswith("constraints/") for row in rows)
    assert any(row["file"].startswith("rtl/") for row in rows)
    assert any(row["file"].startswith("ipsc/") for row in rows)
    for row in rows:
        line = (repo / row["file"]).read_text().splitlines()[int(row["line"]) - 1]
        assert line.strip() == row["original"]
        assert row["mutated"] != row["original"]
        assert row["check"] and row["status"] == "drawn"


def test_later_draws_only_add_rows(repo):
    table = repo / "tests" / "mutants.tsv"
    assert mutate(repo, "draw", "--seed", "3", "--table", "tests/mutants.tsv").returncode == 0
    before = table.read_text().splitlines()
    assert mutate(repo, "draw", "--seed", "4", "--table", "tests/mutants.tsv").returncode == 0
    after = table.read_text().splitlines()
    assert after[:len(before)] == before
    assert len(after) > len(before)
    keys = [tuple(line.split("\t")[1:4]) for line in after[1:]]
    assert len(keys) == len(set(keys))


def drawn(repo, seed="3"):
    assert mutate(repo, "draw", "--seed", seed, "--table", "tests/mutants.tsv").returncode == 0
    table = repo / "tests" / "mutants.tsv"
    return table, read_table(table)[1]


def test_run_catches_every_mutant(repo):
    table, _ = drawn(repo)
    git(repo, "add", "tests/mutants.tsv")
    git(repo, "commit", "-q", "-m", "table")
    done = mutate(repo, "run", "--table", "tests/mutants.tsv", "--work", str(repo.parent / "work"))
    assert done.returncode == 0, done.stdout + done.stderr
    assert " 0 failed" in done.stdout


def test_run_reports_a_survivor(tmp_path):
    tree = make_repo(tmp_path / "tree", catches=False)
    _, rows = drawn(tree)
    done = mutate(tree, "run", "--table", "tests/mutants.tsv", "--work", str(tmp_path / "work"))
    assert done.returncode != 0
    assert f"{rows[0]['id']} FAIL" in done.stdout
    assert f"0 passed, {len(rows)} failed" in done.stdout


def test_run_fails_when_a_line_is_gone(repo):
    table, rows = drawn(repo)
    rows[0]["original"] = "no such line"
    write_table(table, rows)
    done = mutate(repo, "run", "--table", "tests/mutants.tsv", "--work", str(repo.parent / "work"))
    assert done.returncode != 0
    assert f"{rows[0]['id']} FAIL" in done.stdout


def test_run_rejects_a_bad_header(repo):
    table, rows = drawn(repo)
    write_table(table, rows, header=COLUMNS[:-1] + ["state"])
    done = mutate(repo, "run", "--table", "tests/mutants.tsv", "--work", str(repo.parent / "work"))
    assert done.returncode != 0
    assert "header" in done.stderr


def test_run_rejects_a_short_row(repo):
    table, _ = drawn(repo)
    table.write_text(table.read_text() + "M99\trtl/parser.sv\t3\n")
    done = mutate(repo, "run", "--table", "tests/mutants.tsv", "--work", str(repo.parent / "work"))
    assert done.returncode != 0
    assert "fields" in done.stderr


def test_run_needs_three_active_rows(repo):
    table, rows = drawn(repo)
    for row in rows[2:]:
        row["status"] = "equivalent"
    for row in rows[:2]:
        assert row["status"] == "drawn"
    write_table(table, rows)
    done = mutate(repo, "run", "--table", "tests/mutants.tsv", "--work", str(repo.parent / "work"))
    assert done.returncode != 0
    assert "at least 3" in done.stderr


def test_run_needs_an_active_constraint_row(repo):
    table, rows = drawn(repo)
    rtl = [row for row in rows if row["file"].startswith("rtl/")][0]
    for row in rows:
        if row["file"].startswith("constraints/"):
            row["status"] = "equivalent"
    for index in range(3):
        rows.append(dict(rtl, id=f"M{90 + index}"))
    write_table(table, rows)
    done = mutate(repo, "run", "--table", "tests/mutants.tsv", "--work", str(repo.parent / "work"))
    assert done.returncode != 0
    assert "constraints" in done.stderr
