0000000a
177010dc
17701115
17701796
1770317c
17702ae8
177015d2
177015af
17701490
29c22363
2a922ad8
