00000004
2b362c60
17e81a9a
17e81b2c
2a732e37
