# Memory-controller pin of channel 0 moved to the west edge
# Expect: doc/pins/channel0_west.csv is missing

# Place mc0_cmd_valid so that its shape touches the west edge at mid-height
index = next(index for index, text in enumerate(statements) if text.startswith("- mc0_cmd_valid "))
shape = re.search(r"\+ LAYER \S+ \( (-?\d+) -?\d+ \)", statements[index])
place = re.search(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+ ;$", statements[index]).group(0)
statements[index] = statements[index].replace(place, f"+ PLACED ( {-int(shape.group(1))} 86000 ) N ;")
