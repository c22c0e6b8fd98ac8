# Tenth flop of chain 5 takes its scan input from a constant
# Expect: FAIL chain 5
flop = expected[5]["flops"][9]
text = Path(netlists[0]).read_text()
start = re.search(r"\s\\?" + re.escape(flop) + r"\s*\(", text).start()
link = text.index(".SI(", start)
end = text.index(")", link)
broken = BUILD / "broken_link.v"
BUILD.mkdir(parents=True, exist_ok=True)
broken.write_text(text[:link] + ".SI(1'b0" + text[end:])
netlists[0] = str(broken)
print(f"scan_shift: {flop} takes 1'b0 at SI")
