VERSION 5.8 ;
DESIGN saltarello_dnr ;
END DESIGN
