ee03282d827dedef57388e07a0fe97b7  6_final.def
