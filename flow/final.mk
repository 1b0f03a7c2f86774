# Metal fill, final reports and the GDS

export USE_FILL = 1
