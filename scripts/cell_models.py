import pathlib
import re

FLAVOURS = ("L", "SL")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


def cell_models(kit_dir, work_dir):
    """Return the kit's RVT behavioural models and run-time copies of them for the other flavours."""
    kit_dir = pathlib.Path(kit_dir)
    work_dir = pathlib.Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    originals = sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not originals:
        raise SystemExit(f"no cell models in {kit_dir}")
    files = [str(path) for path in originals]

    # The kit ships RVT models only. The other flavours behave the same, so each copy renames the
    # modules and leaves out the primitives, which the originals already define.
    for path in originals:
        text = PRIMITIVE.sub("", path.read_text())
        for flavour in FLAVOURS:
            copy = work_dir / f"{path.stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(str(copy))
    return files
