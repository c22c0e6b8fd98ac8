# Bump off its net's M9 strap
# Expect: lies on no strap of VDD

# Move the first VDD bump between two straps
configuration["power"]["sources"]["VDD"][0] = ["M9", 25.0, 20.0]
