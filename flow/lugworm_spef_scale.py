import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Capacitances stand in *CAP sections and as each *D_NET's total; resistances are left as extracted.
with open(source) as spef_in, open(target, "w") as spef_out:
    in_cap = False
    for line in spef_in:
        if line.startswith("*"):
            in_cap = line.startswith("*CAP")
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
        elif in_cap and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        spef_out.write(line)
