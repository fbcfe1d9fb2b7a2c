DESIGN colusa_rc ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
