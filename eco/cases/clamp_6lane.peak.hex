00000003
2878306f
2ac03673
27ea2cfb
