# Lane macro grids

# The lane holds no macros.
