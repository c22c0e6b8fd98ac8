# Two PHY read data pins of channel 2 swapped in the layout
# Expect: doc/pins/channel2_south.csv differs from the final layout

# Swap the places of phy2_rd_data[0] and phy2_rd_data[1]
first = next(index for index, text in enumerate(statements) if text.startswith("- phy2_rd_data[0] "))
second = next(index for index, text in enumerate(statements) if text.startswith("- phy2_rd_data[1] "))
place = r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+ ;$"
first_place = re.search(place, statements[first]).group(0)
second_place = re.search(place, statements[second]).group(0)
statements[first] = statements[first].replace(first_place, second_place)
statements[second] = statements[second].replace(second_place, first_place)
