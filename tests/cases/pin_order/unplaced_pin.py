# RAS sideband pin without a location
# Expect: pin ras_valid is not one placed shape

# Drop the location of ras_valid
index = next(index for index, text in enumerate(statements) if text.startswith("- ras_valid "))
statements[index] = re.sub(r" \+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+ ;$", " ;", statements[index])
