# Spare gates removed from the base to free sites for new cells, one a line
